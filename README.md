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

Release 1.3.1, release 1.3 with four repairs of the top's reset logic,
is signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit `da93109` (run 029) gave `SIGNOFF PASS` for `bin_tile` and
`bin_top` in every mode at SS, TT and FF, met every power goal of
release 1.3, and passed every own check, flat timing and the reset
bench included. The figures below are run 029's and name the check that
made each. The tile is unchanged, and its layout and figures are those
of run 027 to the last digit. Figures that rest on the SRAMs' abstract,
typical-only models are estimates.

The repairs keep the ports and the release timings. A core reset as the
drainer takes a segment no longer hangs the unit, a reset of two cycles
no longer opens `prim_ready` for one cycle, a short reset at the end of
a recovery no longer leaves the fabric side held, and `m_axi_awvalid` and
`m_axi_wvalid` are low from the assertion of `axi_rst_n` on (run 029,
`make bench-reset-defects`).

Release 1.3 keeps the block's function, ports, outlines and modes. The
done word's pool fields of release 1.2 are in the RTL, under the locked
testbench that signed release 1.2 off. Each primitive goes only to the
tiles that own a bin of it, the register banks of both levels load
through clock gates on their load conditions (specification, section 9),
and a Vt recovery stage after routing moves cells with slack to a higher
Vt at the same footprint. [doc/release.rst](doc/release.rst) lists the
changes with each unit's power before and after. Release 1.2 (commit
`635fd25`) is the release before it, and releases 1.1
(`320cf0b`) and 1.0 (`c1b2c03`) are described there too. Releases are
named by their commits, and the repository holds no tag.

The power goals of release 1.3 are the project's own, measured at TT in
the same windows, with the same stimulus, as release 1.2's baseline (run
024), and `make signoff` checks each of them.

| Goal of release 1.3 | Release 1.2 (run 024) | Release 1.3.1 (run 029) | Change | State |
|---|---|---|---|---|
| tile, mixed run, at least 20% lower | 4.812 mW | 2.785 mW | -42.1% | met (at most 3.849 mW, mixed run's configuration) |
| tile, virus window, at least 10% lower | 8.817 mW | 6.591 mW | -25.2% | met (at most 7.935 mW, tile's configuration) |
| top's own cells, virus window, at least 10% lower | 35.49 mW | 23.73 mW | -33.1% | met (at most 31.94 mW, step `power_top`) |
| tile leakage, at least 25% lower | 0.1222 mW | 0.0565 mW | -53.7% | met (at most 0.0917 mW, tile's configuration) |
| top's own leakage, at least 25% lower | 0.1672 mW | 0.0440 mW | -73.7% | met (at most 0.1254 mW, step `power_top`) |

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 (goal +20 ps) | +25.0 ps, every mode | run 029, sign-off |
| core_clk and axi_clk setup at SS, top | 1.06 and 1.2 GHz, slack >= 0 (goal +20 ps) | +25.1 ps, every mode | run 029, sign-off |
| hold at FF | slack >= 0 (goal +10 ps) | +11.1 ps tile, +16.9 ps top | run 029, sign-off |
| flat timing across the hierarchy | goal +20 ps setup (SS), +10 ps hold (FF) at every end | +25.0 ps setup, +11.1 ps hold | run 029, flat timing |
| Static IR drop, top (bumps to tile pins) | 1.8% at power-virus power (goal 1.5%) | 1.40% (VSS), 1.31% (VDD) | run 029, sign-off |
| Static IR drop, tile (from the top's M7 straps) | 0.6% | 0.24% | run 029, sign-off |
| Both levels at 1.25 times power | 3% | (0.24% + 1.40%) x 1.25 = 2.05% | run 029 |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 in the first window and in every steady window | testbench, `sustained`, run 029 |
| First record latency | at most 16 core cycles | 10 | testbench, `latency`, run 029 |
| SLVT share of cells | at most 28% | 3.5% tile, 0.2% top | own Vt check, run 029 |
| Spare cells | 1% to 2% of each level's cells | 418 (1.5%) tile, 528 (1.73%) top | own spare check, run 029 |
| Outline | tile 10,818 um2, top 148,747 um2 (bounding box) | 10,817.9 and 148,746.8 um2 | run 029, sign-off goals |
| Scan chain length | at most 1,500 flops | within the limit on every chain of both levels | own floorplan check, run 029 |
| Clock gates | on the mask buffers and steppers | 77 a tile (12 new, one above the mask's slot gates), 64 at the top | synthesis, run 029 |
| Cells, tile | 25,000 planned, 1.5 times allowed | 28,192 | run 029, sign-off |
| Cells, top's own logic | 30,000 planned, 1.5 times allowed | 30,148 | run 029, sign-off |
| Power, power-virus window, TT | (no limit) | 127.8 mW top, 6.59 mW a tile; estimate | run 029, sign-off |

Per-rail IR maps of the power-virus run, with their hot spots, are in
`doc/images/ir_*.png` (run 029).

### Open

- Release 1.4, a speed grade with the core clock at 1.2 GHz from the
  same netlist, is in work and not signed off. Release 1.3's layouts
  read -85 ps at that period in every unit of the tile and on the top's
  long arm (run 028). Trial layouts of both levels at 833.3 ps with RTL
  and flow changes not yet in the repository met setup with +25 ps and
  more, and the top's scan links missed the hold goal by about 1 ps
  (run 030). The drainer's segment reader must read a raw
  segment in fewer than 16 fabric cycles, against 19 now, and its change
  is under rework after review (design review, section 5). `make
  bench-grade` already runs the locked bench at 943.4 ps, the period of
  the 1.06 GHz grade, in `make signoff` and in CI.
- Flat timing judges its goals with each input of a gate timed on its
  own, as the sign-off's timer does. The layout tool's default also times
  inputs that switch together, and with it two setup-unit ends of
  `u_tile5` read -1.2 ps, against +34.5 ps with each input on its own.
  The report gives that reading apart, and no goal holds it. After
  routing, flat timing takes the top's port references from the top's
  sign-off. At `m_axi_awaddr` it read +25.1 ps where the sign-off
  read +53.5 ps (run 027), because the layout tool takes the reference
  register's early clock arrival under the derates.
- Mutants: in the tile, mutant 102 (the packer's `rec_last` without its
  core reset) is caught by `make bench-reset-terms` and
  `rec-last-mutant-fault`, and mutant 27 (the lane gate without its reset
  term) is shown equivalent by `make lane-gate-equivalence`, two proofs
  joined by one written step. At the top, mutant 14 (the distributor's
  `first_y[0]`) is caught only by `make bench-delivery`, and mutant 8 (the
  issue stage's `table_taken` on every push) only by the issue stage's own
  bench, because the lists read that strobe only while a table entry is
  offered, so the change reaches no output of the top. Mutant 104 (the
  reader's trailer length) is proved equivalent by
  `make reader-tail-equivalence` under the reader proof's assumptions on
  the lists, and mutant 13 under written interface assumptions (run 016).
  The sign-off's own bench has none of these cases, so it still counts
  mutants 102 and 27 in the tile and 8, 14 and 104 at the top as
  survivors, within its bars (run 029). It set mutant 13 aside in run 029
  by a proof that takes about a minute, its time limit, so on a loaded
  machine mutant 13 can count as a survivor as well.
- The layout tool's extraction and the sign-off's agree on hold within
  1.5 ps on the final layouts, but the layout tool's reads setup 19 to
  27 ps worse, so its own final report is no gate for setup.
- The done-lane checker runs in `make bench-lanes`, not in the sign-off's
  bench, whose design check rejects a bind into its testbench.
- Release 1.0 and release 1.2 build from their commits, but their lock
  checks fail against the present lock.
- The kit has no antenna rules and no device-level LVS deck, the sign-off's
  DRC sampled windows of each layout, and the kit's extraction has one RC
  set, so the SPEF of the three corners are the same file.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks, the reference model's self-test and the benches beside the locked
testbench, the proof and the bench behind two of the top's mutants, the
tile's flow to global placement with the project's own
floorplan, scan, Vt and placement checks and the equivalence proof, the
early sign-off of both levels' constraints, the tile's scan shift, the
reset simulation and the planted faults of the own checks.

`make signoff` rebuilds every level from a clean checkout and runs the
whole sign-off of the tile, then the top, the tile's power over the mixed
run against its goal, and the top's own cells against their power and
leakage goals. The project's own checks then run on the
final layouts of both levels: the routed flat timing and its slack goals,
the scan shift and reset simulations of the final netlists, the reset
hazard bench on the RTL, the Vt mix,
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
whose enable crosses the long arm. `make tile-vt-recovery top-vt-recovery`
run the Vt recovery stage of each level's flow on its routed database,
with the sign-off's own extraction of it.
`make model-selftest`, `make bench-review`, `make bench-lanes` and
`make bench-delivery` and `make bench-reset-terms` run the reference
model's self-test, the benches of blank segments in a pool of 0, the
done-lane checker, the delivery of single-row primitives to every tile and
the tile's resets in mid-traffic beside the locked testbench.
`make lane-gate-equivalence` runs the two proofs behind mutant 27 (about
seven minutes, outside CI). `make reader-tail-equivalence` proves the top's
mutant 104 equivalent under the reader proof's assumptions, and
`make bench-issue-held` checks every taken strobe of the drainer's issue
stage, which catches the top's mutant 8. `make bench-reset-defects` drives
the top's resets at their hazards (a core reset as the drainer takes a
segment, resets of two core edges, short resets at the end of a recovery
and fabric resets with a write waiting) and checks the next pass in full,
and `make reset-defects-faults` shows each of its groups failing on the
RTL with one reset repair taken back. Each check of the
project's own has a fault target that shows it failing on a bad input
(for example `vt-recovery-fault`, `done-lanes-fault`, `broadcast-fault`,
`done-word-fault`, `reader-tail-proof-fault`, `table-taken-mutant-fault`).

The project needs the machine's `signoff` command (the sign-off of record:
only its `SIGNOFF PASS` counts), OpenROAD-flow-scripts with the ASAP7
platform, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools, with their versions and the steps they run, are listed
in [tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

Release 1.2's metal-only ECO of the top stays in the tree, outside the
build and CI: `eco/`, `flow/eco.mk`, `flow/eco_bench.mk`,
`flow/top/eco_*.tcl`, its hook in `tools/hooks/`,
`designs/bin_top_eco.json` and `signoff/bin_top_eco.toml`. No make target
includes them, because every layout is now built from the RTL, and they
run at commit `635fd25`.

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
| `eco/` | patches of release 1.2's metal-only ECO |
