.. ===========================================================================
.. 007_tile_floorplan_corrections.rst    Tile outline, clock gates, region
.. ===========================================================================

===============================
007 Tile floorplan corrections
===============================

Three changes were made to the tile's floorplan ahead of the clock tree.
The core is now sized from the netlist as it is placed, the clock gates
are LVT, and the evaluator region is sized from the evaluators' own area.
Timing is the slow corner with 5% derates and ideal clocks, on 8 threads.

1 Outline
=========

The core was sized at 58% of the synthesized netlist, before the scan
flops were swapped in, so the placed tile started near 67%. The swap now
runs in the hook ahead of the floorplan's sizing, and ``CORE_UTILIZATION``
counts the scan flops. The derivation is given in the table below.

=================================== ===================== =================
Item                                Before                After
=================================== ===================== =================
cells sized from                    28,060 (synthesized)  28,060 (swapped)
cell area sized from                5,201.4 um2           6,016.5 um2
core area at 58%                    8,968 um2             10,373 um2
core side                           94.70 um              101.85 um
rows                                --                    101.844 x 101.790
die, with 1.08 um margins           96.859 x 96.859 um    104.009 x 104.009
utilization after placement         70.2%                 61%
=================================== ===================== =================

The swap adds 815.1 um2, or 0.073 um2 for each of the 11,181 flops, which
is the step from DFFHQNx1 to SDFHx1. The outline stays a square with every
signal pin on the south edge, and the eight chains hold 1,397 or 1,398
flops each.

2 Clock gates
=============

The RTL instantiates ``ICGx1_ASAP7_75t_R``. The same hook swaps the 65
gates to ``ICGx1_ASAP7_75t_L`` by ``swapMaster``, which keeps pins and
outline. The Vt check now counts flops and clock gates by flavour and
fails when either is not LVT. It failed on the previous placement (65 RVT
gates) and passes on this one, and a planted RVT gate is among the faults
of ``tile-check-faults``.

======================= ========= ========= =========
Flavour                 Cells     Flops     Gates
======================= ========= ========= =========
LVT                     25,405    11,181    65
SLVT                    4,436     0         0
RVT                     0         0         0
======================= ========= ========= =========

3 Evaluator region
==================

The region kept its old shares of the core (46% by 40%) on the larger core
and held the evaluators at 78% density while the rest of the tile stood at
62%. Global routing then ran out of reserve along the region's north and
south edges, where the edge values cross into the array. The box is now
sized from the evaluators' cell area (1,491 um2 in 6,150 cells) at 62%,
with the old centre and aspect, which gives 52.6 x 45.7 um, 23% of the
core. The same box sets the band of the denser M6 straps.

The comparison below is from one netlist and one tree, with hold repaired
to a 10 ps margin.

================================= =============== ===============
Figure                            Shares of core  Sized from area
================================= =============== ===============
evaluator density                 78%             62%
worst setup slack, placement      +33.3 ps        +28.5 ps
worst setup slack, global route   +5.8 ps         +11.8 ps
gcell edges over the reserve      209             65
edges short of tracks             0               0
================================= =============== ===============

A region at 56% and a placement density of 0.63 were tried as well. Both
left the overflow along the south edge (127 and 44 edges) and cost setup
slack (to +6.7 ps and -2.6 ps at global route), so neither was kept.

4 Result
========

================================= ===========================
Figure                            Value
================================= ===========================
worst setup slack                 +28.5 ps
total negative slack              0
worst hold slack (fast, ideal)    -0.4 ps (before the tree)
placement overflow                0.097
utilization of the rows           61%
floorplan to detailed placement   33 s
================================= ===========================
