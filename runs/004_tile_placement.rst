.. ===========================================================================
.. 004_tile_placement.rst    First floorplan and placement of bin_tile
.. ===========================================================================

================================
004 Tile floorplan and placement
================================

The tile was taken from the netlist of run 003 through floorplan, power
grid, scan swap, global placement, scan stitching, repair and detailed
placement, on 8 threads. Timing is the slow corner with 5% derates and
28 ps of uncertainty, with ideal clocks and wires estimated from placement.

1 Floorplan
===========

The core is sized at 58% utilization of the synthesized netlist, which
gives a square die of 96.859 um. The scan swap then adds about 0.07 um2 a
flop, and repair adds buffers, so the placed tile stands at 70.2% of its
rows.

=============================== ============================================
Item                            Value
=============================== ============================================
die                             96.859 x 96.859 um, 1.08 um core margin
signal pins                     347, all on the south edge on M5
pin order, west to east         broadcast, clock and control, record stream
power pins                      VDD and VSS straps on M6
grid                            M1/M2 rails, M5 straps every 5.4 um,
                                M6 every 5.4 um and every 2.7 um over the
                                evaluator array
evaluator region                27% to 73% of the core width, 35% to 75%
                                of its height, inclusive
scan                            11,181 flops swapped to SDFH, eight chains
                                of 1,397 or 1,398 flops
=============================== ============================================

2 Evaluator placement
=====================

Left to itself, the placer spread the evaluators' 2,880 offset flops along
the north and side edges of the tile and filled the middle with setup
logic. A region then held the evaluators in the middle, under the denser
part of the grid, as the floorplan plan asks. The mask settled around the
array, input and setup along the south pins and the packer at the south
east. On the same netlist the region cost 11.5 ps of slack, which leaves
the placed tile well inside the target, so the region stays.

======================== ================ ================
Figure                   Free placement   Evaluator region
======================== ================ ================
worst setup slack (ps)   +38.6            +27.1
total negative slack     0                0
placement overflow       0.100            0.098
======================== ================ ================

These two runs used the netlist built across unit borders (run 003). The
table in section 4 is for the current netlist.

3 Findings and fixes
====================

**Cells swapped in the floorplan step.** The stock floorplan step repairs
timing before the flow's list of barred cells is set. On this netlist it
left 23,301 RVT cells and 2,646 thin ``xp`` cells of 28,150. A hook now
bars those cells before the floorplan, and the floorplan keeps 0 ``xp``
cells and only the RTL's 65 RVT clock gates.

**SLVT flops from repair.** Repair after global placement swapped flops to
SLVT to gain slack (124 in the free placement of section 2), against the
plan's LVT flops.
Sequential SLVT cells are now barred in every step. The worst slack went
from +25.0 ps to +23.2 ps on the four-chain tile.

**Port buffers without a supply.** The first stitched chains had their new
port buffers unconnected to VDD and VSS, which the placed-design check
reported as 16 open supply pins. The stitch script now connects new cells
to the grid's nets.

4 Result
========

The placed tile meets the clock at the slow corner before any timing
repair. The worst paths are the setup unit's edge constants, from its step
counter through a 40-bit sum.

================================= =========================
Figure                            Value
================================= =========================
worst setup slack                 +24.2 ps
total negative slack              0
worst hold slack (fast, ideal)    -0.3 ps (before the tree)
placement overflow                0.097
cells after placement             29,940
SLVT share                        15.2%
utilization of the rows           70.2%
================================= =========================

The stages took the times below on 8 threads, with the synthesis in run
003 taking about 12 s.

=============================== ==========
Stage                           Wall time
=============================== ==========
floorplan, taps, grid           8.4 s
global placement and stitching  16.6 s
repair                          6.0 s
detailed placement              3.5 s
three timing views and LEF      11 s
=============================== ==========

The early sign-off on the placed DEF passes its lock, placement, sdc,
constrained and exceptions checks. Hold, the clock tree, routing and the
power grid's drop are not judged yet.
