# Heartsease-BIN

Heartsease-BIN is the coverage-mask binning unit of a tile-based mobile GPU,
built in ASAP7. It takes set-up primitives on a 256-bit stream, finds the
covered samples of every primitive in each 32 x 16-sample bin, encodes each
row of the coverage mask, and writes per-bin lists, a pointer table and a
done word to L2 through a 256-bit AXI4 write master. Eight identical
hardened rasterizer tiles (`bin_tile`) sit in the long arm of an L-shaped
top level (`bin_top`) that also holds ten SRAMs.

![bin_top, routed: the top's own metal over the tiles and SRAMs](doc/images/bin_top_routed.png)

## Status

Both levels are signed off with spare cells in. Release 1.1 is tagged
`v1.1`, and [doc/release.rst](doc/release.rst) describes it and what
changed from release 1.0 (`c1b2c03`, tagged `v1.0`). `make
signoff` on a clean checkout of commit `1c46686` rebuilt both levels from
RTL, ended in `SIGNOFF PASS` for the tile and then the top, in every mode
at SS, TT and FF, and passed every own check of the final layouts (run
021, 52 minutes). `make handoff` then wrote and checked every
hand-off view. The release commit `320cf0b` adds to `1c46686` only the record of that
run and documents, and `make signoff` on a clean checkout of it passed
every step again with the same figures. The RTL is frozen (see
below). The figures below come from run 021 on commit `1c46686` and name
the check that made each. Figures that rest on the SRAMs' abstract, typical-only models are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 (goal +20 ps) | +24.4 ps, every mode | run 021, sign-off |
| core_clk and axi_clk setup at SS, top | 1.06 and 1.2 GHz, slack >= 0 (goal +20 ps) | +28.3 ps (axi_clk), every mode | run 021, sign-off |
| hold at FF | slack >= 0 (goal +10 ps) | +11.4 ps tile, +10.6 ps top | run 021, sign-off |
| flat timing across the hierarchy | goal +20 ps setup (SS), +10 ps hold (FF) at every end | +23.8 ps setup (SS), +10.6 ps hold (FF), no end below either goal | run 021, flat timing |
| Static IR drop, top (bumps to tile pins) | 1.8% at power-virus power (goal 1.5%) | 1.43% (VSS), 1.38% (VDD) | run 021, sign-off |
| Static IR drop, tile (from the top's M7 straps) | 0.6% | 0.32% | run 021, sign-off |
| Both levels at 1.25 times power | 3% | (0.32% + 1.43%) x 1.25 = 2.20% | run 021 |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 in the first window and in every steady window | testbench, `sustained` |
| First record latency | at most 16 core cycles | 10 | testbench, `latency` |
| AXI drain rate, raw rows, L2 always ready | (port capacity 1 beat a fabric cycle) | 0.421 beats a fabric cycle | testbench, `drain` (run 015) |
| SLVT share of cells | at most 28% | 11.9% tile, 7.6% top | own Vt check, final layouts |
| Spare cells | about 1% to 2% of each level's cells | 418 in 19 clusters (1.5%) tile, 660 in 30 clusters (2.2%) top | own spare check, final layouts |
| Outline | tile 10,818 um2, top 148,747 um2 (bounding box) | 10,817.9 and 148,746.8 um2 | run 021, sign-off goals |
| Tile starting utilization | 58% | 58% of the post-scan-swap cell area, 104.0 um square; 68.3% routed | run 007, run 021 |
| Channels between tiles | at most 10 um | 9.93 um between rows, 2.26 um between columns | specification, section 6.4 |
| Scan chain length | at most 1,500 flops | 1,398 (tile), 1,275 (top) | own floorplan and scan checks |
| Clock slew at register pins, TT | 60 ps | 50.4 ps tile, 40.5 ps top | run 021, sign-off |
| Coverage | 90% of lines | 99.7% lines, 98.6% branches (top) | run 021, sign-off |
| Cells, tile | 25,000 planned, 1.5 times allowed | 28,060 | run 021, sign-off |
| Cells, top's own logic | 30,000 planned, 1.5 times allowed | 29,805 | run 021, sign-off |
| Power, power-virus window, TT | (no limit) | 157.3 mW top, 8.82 mW a tile; estimate | run 021, sign-off |

Per-rail IR maps of the power-virus run, with their hot spots, are in
`doc/images/ir_*.png`. Run 010 lists the hot spot that was cleared then,
and run 020 the one beside the SRAMs that was cleared for release 1.1.
Both levels carry clusters of spare cells for a metal-only ECO, which the
specification (section 6.5) and the integration notes (section 9) list.

### Open

- The top's hold at FF is +10.6 ps at sign-off and in flat timing, on a
  scan link inside the top (`u_return`), against the goal of +10 ps. The
  layout tool's extraction spreads the resistance of long clock nets
  otherwise than the sign-off's, so its repair after routing reads hold on
  such links 12 to 15 ps better than the sign-off does. Its margin is
  +30 ps, but it stopped at +10.8 ps in its own figures (run 020).
- The top's VDD drop beside the east side of write buffer 3 fell only from
  1.39% to 1.33%, and it is the weakest place of that rail after the
  SRAMs' pins. The first clean trial with spares read 1.507% there, above
  the goal of 1.5% (run 020).
- The top's spares are 660 cells, 2.2% of its own 29,805, a little over
  the 1% to 2% asked, because every area beside an SRAM, in the hub, the
  channels and the strip holds a cluster of 22 cells.
- Mutant 8 of the top's draw survives. Its invariant is asserted in the
  RTL and proved on the issue stage, but the argument also needs a
  drainer-level assumption that has no proof (run 016). Mutants 13, 25 and
  101 are proved equivalent under written interface assumptions, and the
  sign-off still counts them as survivors.
- The sign-off's throughput goal divides by the full-bin time, which a
  slow drainer lengthens too, so that goal alone cannot show a slow
  drainer. The `sustained` test's steady windows are therefore normalized
  to the walk time of lane 0's first bins, which fit in an empty buffer.
  In the four-state simulator the raw-bin figure is 16.45 cycles against
  the test's bound of 16.5.
- The drainer issues single-beat bursts with ID 0 and reaches 0.421 beats
  a fabric cycle; a workload of raw rows fills the write buffers, as the
  specification expects.
- Release 1.0 builds from its tag, but its limits files are those of that
  time, so its lock check fails against the present locked limits.
- The kit has no antenna rules and no device-level LVS deck, and the
  sign-off's DRC sampled windows of each layout (36 of 121 for the tile, 308 of 1,537 for the top). The kit's
  extraction has one RC set, so the SPEF of the three corners are the same
  file.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks, the tile's flow to global placement with the project's own
floorplan, scan, Vt and placement checks and the equivalence proof, the
early sign-off of both levels' constraints, the tile's scan shift and the
reset simulation.

`make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off of the tile, then the top (about an hour). The project's own
checks then run on the final layouts of both levels: the routed flat timing
and its slack goals, the scan shift and reset simulations of the final
netlists, the Vt mix, the floorplan and scan checks, and the spare cell
check. Every step runs even after another has failed, and a step that
cannot run fails. The design is signed off only when both sign-off runs end
in `SIGNOFF PASS` and every own check passes. The last line names the steps
that failed and those that passed, and `build/signoff_steps` holds the log
of each step and a summary with its command and result.
`make signoff-steps-faults` shows the step runner failing on planted faults.

`make handoff` then writes the views that both sign-off runs passed to
`build/handoff/bin_tile` and `build/handoff/bin_top`, and checks them:

- routed database (`.odb`) and its DEF, GDS, LEF and final netlist
- SPEF at SS (maximum RC), TT and FF (minimum RC), as sign-off extracted it
- Liberty of the functional mode at SS, TT and FF
- stand-alone SDC of each mode (func, shift, capture) at each corner
- static IR drop map of each rail and its hot spots (`ir/`)
- `MANIFEST.txt` with each file's size and SHA-256 and the commit

It needs both sign-off reports with a PASS verdict and starts no layout
stage. `make handoff-check-faults` shows the check failing on bad inputs,
and `make handoff-sdc-compare` times both levels with the committed and
the stand-alone SDC and compares the slack at every port.

The project's own reports: `make flat-timing FLAT_STAGE=routed` times both
routed levels flat, `make tile-clocks top-clocks` reports clock insertion
and skew at every corner, and `make ir-maps` draws the drop maps from the
sign-off's results. `make flat-goals FLAT_STAGE=routed` holds the flat
timing to the goals at every end in every mode, at least +20 ps of setup
slack at the slow corner and +10 ps of hold slack at the fast corner. Each
has a `-faults` target that shows it failing on a bad input.

`make sim-checks` shifts a random stream through every scan chain of the
final netlists of the tile and of the top, and simulates from unknown
through their resets the top's RTL, the top's final netlist with the
tile's, and the tile's final netlist. `SCAN_TILE_STAGES="gp placed final"`
adds the tile's earlier netlists to the scan shift. `make sim-check-faults`
shows each of these checks failing on the bad inputs in `tests/cases`. The
floorplan, scan and Vt checks of the placed levels run on the final DEFs as
`make final-floorplan-tile final-floorplan-top final-vt-tile final-vt-top`,
with the chains traced through the inverters that timing repair inserts,
and `make final-check-faults` shows the chain trace failing.

The project needs the machine's `signoff` command (the sign-off of record:
only its `SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7
platform, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools, with their versions and the steps they run, are listed
in [tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of each level, one file serving every mode |
| `flow/` | floorplan, power grid, placement and scan scripts of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, job templates |
