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

Release 1.2 (commit `635fd25`) is the signed-off release: the tile, the
top of release 1.1 and a metal-only ECO of that top that adds pool used up
and chunks taken to the done word (runs 022 and 023).
[doc/release.rst](doc/release.rst) describes it, how it is rebuilt from
its commit and why its lock check now fails, and releases 1.1 (`320cf0b`)
and 1.0 (`c1b2c03`). Releases are named by their commits, and the
repository holds no tag.

Release 1.3, a full-layer respin for power, is in progress and not
signed off. The pool fields are now in the RTL, under the testbench that
signed release 1.2 off, which is locked. Each primitive goes only to the
tiles that own a bin of it, and the register banks of both levels load
through clock gates on their load conditions (specification, section 9).
Both levels were laid out again and each ended in `SIGNOFF PASS` in every
mode at SS, TT and FF in the working build (run 025). That run was not a
clean checkout, and it predates the tile's power goals, so the tile's
run of this commit ends `SIGNOFF OPEN` on its leakage goal, which stands
in `signoff/pending`. The figures below are run 025's on commit
`aac28df`, and name the check that made each. Figures that rest on the
SRAMs' abstract, typical-only models are estimates.

The power goals of release 1.3 are the project's own, measured at TT in
the same windows, with the same stimulus, as release 1.2's baseline (run
024).

| Goal of release 1.3 | Release 1.2 (run 024) | Run 025 | Change | State |
|---|---|---|---|---|
| tile, mixed run, at least 20% lower | 4.812 mW | 2.891 mW | -39.9% | met (goal at most 3.849 mW in make signoff) |
| tile, virus window, at least 10% lower | 8.817 mW | 6.807 mW | -22.8% | met (goal at most 7.935 mW) |
| top's own cells, virus window, at least 10% lower | 35.49 mW | 23.80 mW | -32.9% | met; measured by `make unit-power-top`, not yet a goal of make signoff |
| tile leakage, at least 25% lower | 0.1222 mW | 0.1081 mW | -11.5% | open: Vt recovery not yet in the flow (0.0565 mW, -54%, beside it on the same tile) |
| top's own leakage, at least 25% lower | 0.1659 mW | 0.1593 mW | -4.0% | open: as above (-73% beside it) |

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 (goal +20 ps) | +34.2 ps, every mode | run 025, sign-off |
| core_clk and axi_clk setup at SS, top | 1.06 and 1.2 GHz, slack >= 0 (goal +20 ps) | +26.6 ps, every mode | run 025, sign-off |
| hold at FF | slack >= 0 (goal +10 ps) | +11.1 ps tile, +16.1 ps top | run 025, sign-off |
| flat timing across the hierarchy | goal +20 ps setup (SS), +10 ps hold (FF) at every end | +26.7 ps setup; hold +8.4 ps at one scan link in shift mode, below the goal | run 025, flat timing |
| Static IR drop, top (bumps to tile pins) | 1.8% at power-virus power (goal 1.5%) | 1.39% (VSS), 1.33% (VDD) | run 025, sign-off |
| Static IR drop, tile (from the top's M7 straps) | 0.6% | 0.25% | run 025, sign-off |
| Both levels at 1.25 times power | 3% | (0.25% + 1.39%) x 1.25 = 2.05% | run 025 |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 in the first window and in every steady window | testbench, `sustained` |
| First record latency | at most 16 core cycles | 10 | testbench, `latency` |
| SLVT share of cells | at most 28% | 10.3% tile, 7.4% top | own Vt check, run 025 |
| Spare cells | 1% to 2% of each level's cells | 418 (1.5%) tile, 682 (2.25%) top | own spare check, run 025 |
| Outline | tile 10,818 um2, top 148,747 um2 (bounding box) | 10,817.9 and 148,746.8 um2 | run 025, sign-off goals |
| Scan chain length | at most 1,500 flops | within the limit on every chain of both levels | own floorplan check, run 025 |
| Clock gates | on the mask buffers and steppers | 77 a tile (12 new, one above the mask's slot gates), 64 at the top | synthesis, run 025 |
| Cells, tile | 25,000 planned, 1.5 times allowed | 28,192 | run 025, sign-off |
| Cells, top's own logic | 30,000 planned, 1.5 times allowed | 30,281 | run 025, sign-off |
| Power, power-virus window, TT | (no limit) | 129.6 mW top, 6.81 mW a tile; estimate | run 025, sign-off |

Per-rail IR maps of the power-virus run, with their hot spots, are in
`doc/images/ir_*.png` (run 025).

### Open

- Release 1.3 is not signed off: `make signoff` has not run on a clean
  checkout of these commits, and the Vt recovery stage
  (`flow/scripts/vt_recovery.tcl`, `make vt-tile vt-top`) runs only on
  copies of routed layouts. Wired between each level's routed database
  and its final views, it is expected to meet both leakage goals (run 025,
  section 4). Until then the tile's leakage goal stands in
  `signoff/pending`, and the top's own leakage and power are not yet
  goals of `make signoff`.
- Flat timing reads +8.4 ps of hold on the scan link into
  `u_return.g_lane[7].hub_data[3]` in shift mode, against the goal of
  +10 ps; the top's own sign-off reads its hold at +16.1 ps or more.
- The top's spares are 2.25% of its cells, over the 2% asked, because the
  areas that must each hold a cluster set their number (31 clusters of
  22 cells).
- The layout tool's extraction and the sign-off's agree on hold within
  about 1 ps on the new layouts, but differ by 20 to 34 ps on some setup
  paths, so the layout tool's own final report is no gate for setup.
- The done-lane checker runs in `make bench-lanes`, not in the sign-off's
  bench, whose design check rejects a bind into its testbench.
- Three mutants on lines that release 1.3 changed survive the sign-off's
  mutation run (run 025). The distributor's `first_y[0]` stuck at 0 in
  the row ownership withholds a primitive of one odd bin row from its
  owners. `make bench-delivery` now sends such primitives to every tile,
  and `make delivery-mutant-fault` shows it failing on exactly that
  mutant, but the sign-off's own bench still lacks the case. The reset
  terms of the tile's lane gate and of the packer's `rec_last` have no
  better test yet; resets in mid-traffic checked at the tile's ports are
  what they call for.
- Mutant 8 of the top's draw is still unproved (its invariant is asserted
  and proved on the issue stage, but the argument needs a drainer-level
  assumption that has no proof, run 016). Mutants 13, 25 and 101 are
  proved equivalent under written interface assumptions, and the
  sign-off still counts them as survivors.
- Release 1.0 and release 1.2 build from their commits, but their lock
  checks fail against the present lock.
- The kit has no antenna rules and no device-level LVS deck, the sign-off's
  DRC sampled windows of each layout (308 of 1,537 at the top), and the
  kit's extraction has one RC set, so the SPEF of the three corners are
  the same file.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and the benches beside the locked
testbench, the tile's flow to global placement with the project's own
floorplan, scan, Vt and placement checks and the equivalence proof, the
early sign-off of both levels' constraints, the tile's scan shift, the
reset simulation and the planted faults of the own checks.

`make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off of the tile, then the top, and the tile's power over the
mixed run against its goal. The project's own checks then run on the
final layouts of both levels: the routed flat timing and its slack goals,
the scan shift and reset simulations of the final netlists, the Vt mix,
the floorplan and scan checks, and the spare cell check. Every step runs
even after another has failed, and a step that cannot run fails. The
design is signed off only when both sign-off runs end in `SIGNOFF PASS`
and every own check passes. The last line names the steps that failed
and those that passed, and `build/signoff_steps` holds the log of each
step and a summary with its command and result.
`make signoff-steps-faults` shows the step runner failing on planted faults.

`make top-views handoff` then writes the views that both sign-off runs
passed to `build/handoff/bin_tile` and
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

`make unit-power` and `make unit-power-top` split each level's power by
unit and by class (clock network, register internal and output,
combinational, leakage, macros) from a sign-off run, and
`make workload-power WORKLOAD=mixed` measures the tile over another bench
run. `make top-gate-enables` gives the setup slack of every clock gate
whose enable crosses the long arm. `make vt-tile vt-top` run the Vt recovery stage on copies of the
routed levels, on the sign-off's own extraction, and sign the result off.
`make model-selftest`, `make bench-review`, `make bench-lanes` and
`make bench-delivery` run the reference model's self-test, the benches of
blank segments in a pool of 0, the done-lane checker and the delivery of
single-row primitives to every tile beside the locked testbench. Each check of the
project's own has a fault target that shows it failing on a bad input
(for example `vt-recovery-fault`, `done-lanes-fault`, `broadcast-fault`,
`done-word-fault`).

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
