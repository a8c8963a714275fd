.. ===========================================================================
.. 008_tile_clock_tree_and_routing.rst    Tree, routing and GDS of bin_tile
.. ===========================================================================

====================================
008 Tile clock tree, routing and GDS
====================================

The placed tile of run 007 was taken through the clock tree, setup and
hold repair, global and detailed routing, fill, the final report, the GDS
and the views for the top, on 8 threads. The flow's own figures are from
the flow SDC (``scan_en`` free) at the slow corner (setup) and the fast
corner (hold), with 5% derates. Sign-off figures are per mode.

1 Clock tree
============

The tree is built from LVT buffers (``BUFx4f`` to ``BUFx12f``, with a
``BUFx12f`` root), with clock wires estimated on M5, a skew bound of 30 ps
and a slew aim of 60 ps. The 65 LVT clock gates are leaves of the tree and
are balanced against the free branches. The tree step itself repairs
nothing. Its hook then marks the tree as built and reads the repository's
SDC again, so that the port delays count from the registers' mean clock
arrival, and repairs setup and hold before a detailed placement.

=================================== =========================================
Figure                              Value
=================================== =========================================
sinks                               11,181 flops, 65 clock gates
clock buffers                       491 (399 at the leaves), depth 5 to 7
insertion, slow, tree builder       227.7 to 260.9 ps, skew 33.2 ps
insertion, slow, timer              187.8 to 263.9 ps (derates included)
insertion, fast, timer              106.2 to 160.7 ps (derates included)
skew, sign-off                      37.5 ps, port registers 14.7 ps
clock pin slew, typical             57.6 ps (limit 60 ps)
=================================== =========================================

The gates stand 150 to 190 ps ahead of their registers in the tree, since
each drives a subtree of its own. Their enable and ``SE`` checks lose that
time, and the flow's worst setup path is ``scan_en`` into the ``SE`` pin of
``u_evaluators.u_offsets_gate``. In the sign-off modes ``scan_en`` is held
constant and that path is not timed.

2 Hold repair
=============

Every scan link is a flop-to-flop path with no logic, so after the tree
7,190 endpoints missed the 10 ps hold margin (1,995 missed 0 ps). The first
repair stopped at its cap of 6,682 ``BUFx2``-class cells with 1.1 ps of
hold. The platform's bar on ``xp`` cells had also barred the ``HB`` hold
buffers, so the hook frees them and raises the cap to 40% of the cells.
The table below is for one tree on one placement.

=========================== ============ ============ ============
Repair after the tree       BUFx2, 20%   HB, 20%      HB, 40%
=========================== ============ ============ ============
hold cells                  6,682        6,808        7,144
worst hold, fast            +1.1 ps      +6.9 ps      +9.8 ps
cell area                   7,040 um2    6,972 um2    6,992 um2
=========================== ============ ============ ============

Routing then took 5 to 6 ps from the paths between the setup lanes and the
evaluator offsets, and left 3.7 ps of hold at the fast corner. Hold inside
the tile reads 4 to 6 ps worse in the top's flat timing, so a repair on
extracted wires now follows detailed routing. It aims at 8 ps, adds 742
hold cells, routes the changed nets again and keeps the round, with hold at
8.3 ps and setup unchanged.

3 Routing
=========

Global routing runs on M2 to M6. Its final report leaves 65 gcell edges
one track into the 25% that the platform reserves for detailed routing,
all along the south edge of the evaluator array, and no edge short of
tracks. The edge values cross into the array there on M3 and M5, which
stand 39% and 37% used. Changing the reserve on those layers to 20% moved
the count by one, and a looser region or placement density did not clear
the edge either (run 007), so the detailed router was given the routes as
they were. It reached 0 violations in its eighth pass, in 8 s.

=========================== ===========================================
Figure                      Value
=========================== ===========================================
gcell edges over reserve    65 (0 short of tracks)
layer usage, M2 to M6       20%, 39%, 34%, 37%, 29%
router violations           2,564 in the first pass, 0 at the end
wire length                 247,611 um, 400,409 vias
=========================== ===========================================

4 Figures by stage
==================

Each stage was read by the flow's report on its saved database (placement
and tree on estimated wires, global routing on its routes, the final
database on extracted wires read once for each corner). Skew is the
timer's spread at the slow corner with derates.

========== ======== ===== ======== ========= ===== ========= ====== =====
Stage      WNS (ps) TNS   Hold(ps) Overflow  DRC   Area um2  Util   Skew
========== ======== ===== ======== ========= ===== ========= ====== =====
placement  +28.5    0     -0.4     0.097     --    6,291     61%    --
tree       +13.6    0     +9.7     --        --    6,929     67%    75.6
global     +11.8    0     +9.1     65 [1]_   --    7,052     68%    --
routed     +27.4    0     +3.7     --        0     7,052     68%    76.1
hold ECO   +29.8    0     +8.2     --        0     7,095     68%    76.1
========== ======== ===== ======== ========= ===== ========= ====== =====

.. [1] Edges one track into the routing reserve, none short of tracks.

5 Sign-off
==========

Sign-off's slack, electrical, clocks, routing and placement groups passed
every item on the final tile. Each
group still fails on one item only, its pending row, which no longer
covers a failure and must be removed. Slack per mode and corner is given
below (TNS is 0 throughout).

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
======== ========== ========== ========== ========== ========== ==========
func     +41.1 ps   +16.4 ps   +136.9 ps  +14.5 ps   +176.9 ps  +7.2 ps
capture  +41.1 ps   +16.4 ps   +136.9 ps  +14.5 ps   +176.9 ps  +7.2 ps
shift    +3,672 ps  +16.4 ps   +3,760 ps  +14.5 ps   +3,800 ps  +7.2 ps
======== ========== ========== ========== ========== ========== ==========

The same run before the hold repair on routed wires read +4.0 ps of hold at
FF and +41.0 ps of setup at SS, with 8 endpoints under 6 ps. The flow's own
final report came within 1 ps of sign-off on hold and read setup 11 ps
lower, because it also times ``scan_en``.

6 Views
=======

The LEF and the three Liberty views are written from the final database
and its extracted SPEF, one corner a session, from the views SDC. The
block is 104.009 um square. The clock-to-output of ``rec_valid`` is 273 ps
in the slow view and 157 ps in the fast one, and the clock tree path in the
views is 170 to 251 ps (slow) and 102 to 154 ps (fast).

7 Runtimes
==========

=============================== ==========
Stage                           Wall time
=============================== ==========
floorplan to detailed placement 33 s
clock tree and repair           22 s
global routing and repair       17 s
detailed routing and hold ECO   19 s
fill and final report           9 s
GDS merge                       12 s
three views and LEF             18 s
sign-off, five groups           18 min
=============================== ==========

8 Open points
=============

The whole sign-off has not been run on this layout. The clock pin slew at
the typical corner is 57.6 ps against a limit of 60 ps. The equivalence of
the routed netlist with the RTL is left to the whole sign-off, and the
continuous-integration equivalence job still reads the global-placement
netlist.
