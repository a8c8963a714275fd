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

Release 1.2 is signed off: the tile, the top of release 1.1 and the
metal-only ECO of the top that adds pool used up and chunks taken to the
done word. [doc/release.rst](doc/release.rst) describes it and what
changed from release 1.1 (commit `320cf0b`) and release 1.0 (commit
`c1b2c03`). Releases are named by their commits; the repository holds no
tag, and a tag `v1.2` would mark the release commit. `make signoff` on a
clean checkout of the release commit `635fd25` rebuilt both levels from RTL, made
the ECO on the rebuilt top, ended in `SIGNOFF PASS` for `bin_tile`,
`bin_top` and `bin_top-eco` in every mode at SS, TT and FF, with the ECO's
frozen check passing on unchanged base layers, and passed every own check
of the final layouts (run 023, 65 minutes). `make eco-views handoff` then wrote and
checked every hand-off view of the tile and the ECO's top. The RTL of
release 1.1 is frozen (see below), and the change is carried as patches
in `eco/`. The figures below are the tile's and the ECO's from run 023
on commit `635fd25`, and name the check that made each. Later commits add
only the record of that run. Figures that rest on the SRAMs'
abstract, typical-only models are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 (goal +20 ps) | +24.4 ps, every mode | run 023, sign-off |
| core_clk and axi_clk setup at SS, top (ECO) | 1.06 and 1.2 GHz, slack >= 0 (goal +20 ps) | +28.3 ps (axi_clk), every mode; +28.3 ps in release 1.1 | run 023, sign-off |
| hold at FF | slack >= 0 (goal +10 ps) | +11.4 ps tile, +10.6 ps top (ECO); +10.6 ps in release 1.1 | run 023, sign-off |
| flat timing across the hierarchy (ECO) | goal +20 ps setup (SS), +10 ps hold (FF) at every end | +23.8 ps setup (SS), +10.6 ps hold (FF), no end below either goal | run 023, flat timing |
| Static IR drop, top (bumps to tile pins) | 1.8% at power-virus power (goal 1.5%) | 1.43% (VSS), 1.38% (VDD) | run 023, sign-off |
| Static IR drop, tile (from the top's M7 straps) | 0.6% | 0.32% | run 023, sign-off |
| Both levels at 1.25 times power | 3% | (0.32% + 1.43%) x 1.25 = 2.20% | run 023 |
| ECO: cells added, removed, resized, moved | 0 (metal only) | 0, 0, 0, 0; base layers, placement, clock tree, pins, outline and ports as in release 1.1 | run 023, sign-off frozen and goals |
| ECO: spares used, nets routed again | (recorded) | 37 of 660 spares, 114 nets | run 023, spare check and sign-off |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 in the first window and in every steady window | testbench, `sustained` |
| First record latency | at most 16 core cycles | 10 | testbench, `latency` |
| AXI drain rate, raw rows, L2 always ready | (port capacity 1 beat a fabric cycle) | 0.421 beats a fabric cycle | testbench, `drain` (run 015) |
| SLVT share of cells | at most 28% | 11.9% tile, 7.6% top | own Vt check, final layouts |
| Spare cells | about 1% to 2% of each level's cells | 418 in 19 clusters (1.5%) tile, 660 in 30 clusters (2.2%) top | own spare check, final layouts |
| Outline | tile 10,818 um2, top 148,747 um2 (bounding box) | 10,817.9 and 148,746.8 um2 | run 023, sign-off goals |
| Tile starting utilization | 58% | 58% of the post-scan-swap cell area, 104.0 um square; 68.3% routed | run 007, run 021 |
| Channels between tiles | at most 10 um | 9.93 um between rows, 2.26 um between columns | specification, section 6.4 |
| Scan chain length | at most 1,500 flops | 1,398 (tile), 1,275 (top) | own floorplan and scan checks |
| Clock slew at register pins, TT | 60 ps | 50.4 ps tile, 40.5 ps top | run 023, sign-off |
| Coverage (patched RTL) | 90% of lines | 99.7% lines, 98.6% branches (top) | run 023, sign-off |
| Cells, tile | 25,000 planned, 1.5 times allowed | 28,060 | run 023, sign-off |
| Cells, top's own logic | 30,000 planned, 1.5 times allowed | 29,805 (release 1.1), 29,835 in the patched RTL's synthesis | run 023, sign-off |
| Power, power-virus window, TT (ECO) | (no limit) | 157.3 mW top, 8.82 mW a tile; estimate | run 023, sign-off |

Per-rail IR maps of the power-virus run, with their hot spots, are in
`doc/images/ir_*.png`. Run 010 lists the hot spot that was cleared then,
and run 020 the one beside the SRAMs that was cleared for release 1.1.
Run 022 records the ECO: where its logic joins the done word's path, the
spares that it uses, and a first layout that took setup to +11.0 ps.

### Open

- The top's hold at FF is +10.6 ps at sign-off and in flat timing, on a
  scan link inside the top (`u_return`), against the goal of +10 ps, as in
  release 1.1; the ECO did not lower it. The layout tool's extraction
  spreads the resistance of long clock nets otherwise than the sign-off's,
  so its repair after routing reads hold on such links 12 to 15 ps better
  than the sign-off does (run 020).
- The top's VDD drop beside the east side of write buffer 3 fell only from
  1.39% to 1.36% in release 1.1 (run 021, in run 020's table), and it is
  the weakest place of that rail after the SRAMs' pins. The first clean
  trial with spares read 1.507% there, above the goal of 1.5% (run 020).
  The ECO's worst VDD drop is 1.38%, at the same place as in release 1.1 (run 023).
- The top's spares are 660 cells, 2.2% of its own 29,805, a little over
  the 1% to 2% asked. The ECO used 37 of them, and 623 are left.
- The bench checks the done word's 8 bytes in lane 0 only. Lanes 1 to 3
  of that beat go out under a closed strobe and are not checked, so a
  fault there would not be seen. A pass with a pool size of 0 and only
  blank segments is not tested, because the interface (section 3.2) does
  not say whether such a segment counts as an overflow. The reference
  model's self-test was updated for release 1.2 and passes in the
  simulator, but no make target runs it.
- Mutant 8 of the top's draw survives, in release 1.1 and in the ECO's
  configuration (27 of 30 caught in both; no mutant fell on a line that
  release 1.2 changed). Its invariant is asserted in the RTL and proved on
  the issue stage, but the argument also needs a drainer-level assumption
  that has no proof (run 016). Mutants 13, 25 and 101 are proved
  equivalent under written interface assumptions, and the sign-off still
  counts them as survivors.
- The locked throughput goal divides by the full-bin time, which a slow
  drainer lengthens too. The locked limits now also hold the `sustained`
  test's steady windows to 2,000 cycles a kilobin. In the four-state
  simulator the raw-bin figure is 16.45 cycles against the test's bound of
  16.5.
- The drainer issues single-beat bursts with ID 0 and reaches 0.421 beats
  a fabric cycle; a workload of raw rows fills the write buffers, as the
  specification expects.
- Release 1.0 builds from its commit, but its limits files are those of
  that time, so its lock check fails against the present locked limits.
- The kit has no antenna rules and no device-level LVS deck, and the
  sign-off's DRC sampled windows of each layout (36 of 121 for the tile, 308 of 1,537 for each top). The kit's
  extraction has one RC set, so the SPEF of the three corners are the same
  file. Not every net that the ECO routed again lies in a sampled window;
  the router's own rule check and the wiring check found nothing on them.
  `signoff/pending` is empty.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks, the same lock, design and bench checks on the patched sources of
release 1.2, the tile's flow to global placement with the project's own
floorplan, scan, Vt and placement checks and the equivalence proof, the
early sign-off of both levels' constraints, the tile's scan shift, the
reset simulation and the planted faults of the own checks.

`make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off of the tile, then the top of release 1.1. The project's own
checks then run on the final layouts of both levels: the routed flat timing
and its slack goals, the scan shift and reset simulations of the final
netlists, the Vt mix, the floorplan and scan checks, and the spare cell
check. It then makes the release 1.2 ECO on the top's routed database,
signs it off as `bin_top-eco` (`signoff/bin_top_eco.toml`) and runs the
same own checks on the ECO's final netlist and layout. Every step runs
even after another has failed, and a step that cannot run fails. The design
is signed off only when all three sign-off runs end in `SIGNOFF PASS` and
every own check passes. The last line names the steps
that failed and those that passed, and `build/signoff_steps` holds the log
of each step and a summary with its command and result.
`make signoff-steps-faults` shows the step runner failing on planted faults.

`make eco-views handoff` then writes the views that the tile's and the
ECO's sign-off runs passed to `build/handoff/bin_tile` and
`build/handoff/bin_top`, and checks them:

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

The release 1.2 change is carried as patches: `eco/rtl.patch` and
`eco/tb.patch` are applied by `make eco-sources` to a copy of the frozen
sources under `build/eco/src`. `make eco-synth` synthesizes the patched
RTL, and `make eco-edit eco-route eco-final` makes the ECO as a flow
variant of the top, each step saving a database (`flow/top/eco_edit.tcl`,
`flow/top/eco_route.tcl`). `make eco-bench-fault` shows the done-word
check failing on a planted fault, and `make spare-check-eco` counts the
spares that the ECO used and those left in each region.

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
| `eco/` | patches of the RTL, reference model and testbench for release 1.2 |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, job templates |
