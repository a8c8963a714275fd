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

Both levels are signed off: `make signoff` on a clean checkout of commit
`8accbea` rebuilt both levels and ended in `SIGNOFF PASS` for the tile and
then the top, in every mode at SS, TT and FF, with static IR within each
level's share. The RTL is frozen (see below), and `signoff/pending` is
empty. The figures below come from commit `8accbea` and name the run that
made each (the whole runs of run 010 gave the same figures). Figures that rest on
the SRAMs' abstract, typical-only models are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 | +41.1 ps, every mode | run 010, sign-off |
| core_clk and axi_clk setup at SS, top | 1.06 and 1.2 GHz, slack >= 0 | +6.8 ps (axi_clk), every mode | run 010, sign-off |
| hold at FF | slack >= 0 | +7.2 ps tile, +11.1 ps top | run 010, sign-off |
| flat timing across the hierarchy | slack >= 0 | +6.8 ps setup (SS), +7.2 ps hold (FF), no failing end | run 011 |
| Static IR drop, top (bumps to tile pins) | 1.8% at power-virus power | 1.47% (VSS), 1.40% (VDD) | run 010, sign-off |
| Static IR drop, tile (from the top's M7 straps) | 0.6% | 0.31% | run 010, sign-off |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 | testbench, `sustained` |
| First record latency | at most 16 core cycles | 10 | testbench, `latency` |
| SLVT share of cells | at most 28% | 13.2% tile, 7.3% top | own Vt check, final layouts |
| Tile starting utilization | 58% | 58% of the post-scan-swap cell area, 104.0 um square; 68.4% routed | run 007, run 010 |
| Channels between tiles | at most 10 um | 9.93 um between rows, 2.26 um between columns | specification, section 6.4 |
| Scan chain length | at most 1,500 flops | 1,398 (tile), 1,275 (top) | own floorplan and scan checks |
| Clock slew at register pins, TT | 60 ps | 57.6 ps tile, 44.6 ps top | run 010, sign-off |
| Coverage | 90% of lines | 99.7% lines, 98.5% branches | run 010, sign-off |
| Cells, tile | 25,000 planned, 1.5 times at most | 28,060 | run 003 |
| Cells, top's own logic | 28,000 (size limit 1.5 times) | 29,917 | run 010, sign-off |
| Power, power-virus window | (no limit) | 155.2 mW top, 8.63 mW a tile; estimate | run 010, sign-off |

Per-rail IR maps of the power-virus run, with their hot spots, are in
`doc/images/ir_*.png` and run 010 lists the hot spot that was cleared.

### Open

- Four mutants of the top survive the mutation check. Run 012 argues,
  by reasoning and simulation but with no formal proof, that none can
  change an output. The two tile survivors are killed by the `mixed` run.
- The top closes setup with 6.8 ps at SS, on the AXI path's climb from
  the middle channel to the register slice.
- The kit has no antenna rules and no device-level LVS deck, and the
  sign-off's DRC sampled windows of each layout (run 010, section 4).

### RTL freeze

The RTL is frozen at commit `cf5a027`. From then on an RTL change needs a
reason from a report, a review or a failing test. The tile outline is
104.009 um square, from 58% of its post-scan-swap cell area, and the top is
an L of 283.392 x 70.2 um (hub) and 214.704 x 524.88 um (long arm), as the
specification derives in section 6.4.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks, the tile's flow to global placement with the project's own
floorplan, scan, Vt and placement checks and the equivalence proof, the
early sign-off of both levels' constraints, the tile's scan shift and the
reset simulation. `make signoff` rebuilds every level from a clean
checkout and runs the whole sign-off of the tile, then the top (about an
hour). `make handoff` then writes the views that both sign-off runs passed
to `build/handoff/bin_tile` and `build/handoff/bin_top`, and checks them:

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
sign-off's results. Each has a `-faults` target that shows it failing on a
bad input.

`make sim-checks` shifts a random stream through every scan chain of the
tile's netlists (after global placement, after placement and routed) and of
the top's netlist, and simulates the top's RTL and the tile's netlist from
unknown through their resets. `make sim-check-faults` shows each of these
checks failing on the bad inputs in `tests/cases`.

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
