# Heartsease-BIN

Heartsease-BIN is the coverage-mask binning unit of a tile-based mobile GPU,
built in ASAP7. It takes set-up primitives on a 256-bit stream, finds the
covered samples of every primitive in each 32 x 16-sample bin, encodes each
row of the coverage mask, and writes per-bin lists, a pointer table and a
done word to L2 through a 256-bit AXI4 write master. Eight identical
hardened rasterizer tiles (`bin_tile`) sit in the long arm of an L-shaped
top level (`bin_top`) that also holds ten SRAMs.

![bin_top after placement](doc/images/bin_top_placed.png)

## Status

The design is **not signed off**. The RTL, the testbench, the constraints
and both levels' flows through placement are in place. The tile is also
routed, with GDS and timing views, and passes sign-off's timing, electrical,
clock, routing and placement checks in every mode at SS, TT and FF. The top
has not been placed again since its long AXI and reset paths were cut in the
RTL, and its outline must be derived again for the larger tile. No whole
sign-off run has been made at either level. Every known miss is listed in
`signoff/pending`.

The figures below come from commit `e16fd3a` and name the run that made
each. Figures that rest on the SRAMs' abstract, typical-only models are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, tile | 1.06 GHz, slack >= 0 | +41.1 ps (TNS 0), every mode | run 008, sign-off slack group |
| hold at FF, tile | slack >= 0 | +7.2 ps | run 008, sign-off slack group |
| core_clk setup at SS, top | slack >= 0 | 0.0 ps at placement, ideal clocks | run 001 |
| axi_clk setup at SS, top | 1.2 GHz, slack >= 0 | -436.2 ps at placement, before the AXI and reset paths were cut in the RTL (not placed again) | run 001 |
| Throughput, normalized to a 16-cycle bin | at most 2,000 cycles a kilobin | 2,000 (16 cycles a full bin) | testbench, `sustained` |
| First record latency | at most 16 core cycles | 10 | testbench, `latency` |
| SLVT share of cells | at most 28% | 15% (tile, placed) | run 007 |
| Tile starting utilization | 58% | 58% of the cell area after the scan swap, 104.0 um square | run 007 |
| Channels between tiles | at most 10 um | 9.79 um (for the earlier 96.9 um tile; to be derived again) | run 001 |
| Scan chain length | at most 1,500 flops | 1,398 (tile), about 1,140 (top) | runs 004 and 001 |
| Static IR drop, top | 1.8% of 2.4% at power-virus power | 2.15% on VSS, own estimate at placement, not sign-off | run 002 |
| Static IR drop, tile | 0.6% | not measured | -- |
| Coverage | 90% of lines and branches | 99.7% and 98.5% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off mutants check |
| Cells, tile | 50,000 at most | 28,060 (plan 25,000) | run 003 |
| Cells, top's own logic | 28,000 | 27,838 before the AXI stage was added | run 001 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It
runs the sign-off command's lock, design, bench and mutant checks, the
tile's flow to global placement with the project's own floorplan, scan,
Vt and placement checks and the equivalence proof, and the early sign-off
of both levels' constraints. `make signoff` rebuilds every level from a
clean checkout and runs the whole sign-off.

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
