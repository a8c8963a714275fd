.. ===========================================================================
.. 002_top_power_grid.rst    Top power grid and its estimated drop
.. ===========================================================================

==========================
002 Top power grid
==========================

The top's grid runs from the M1/M2 rails to an M8/M9 mesh under bumps on a
50 um pitch, VDD and VSS in a checkerboard. It is written in
``flow/top/pdn.tcl`` and was sized with the layout tool's own grid
analysis on the placed top of run 001, before any sign-off power figure
existed. The drops below are therefore estimates, and the sign-off ``ir``
check has not been run.

1 Grid
======

The layers of the grid are listed below. Offsets count from the core's
south-west corner, which is also the origin of the west tile column.

======= ============ ========== =========================================
Layer   Width (um)   Pitch (um) Extent and purpose
======= ============ ========== =========================================
M1, M2  0.018        0.54       rails on every row
M5      0.120        5.40       hub, channels and strip
M5      0.120        1.08       over each SRAM, onto its M4 rails
M6      0.288        5.40       everywhere but the tiles; a 10 um channel
                                always holds one pair
M6      0.544        5.40       extra pairs over the hub's height only
M7      0.544        12.42      whole L, over the tiles too, onto the
                                tiles' M6 pins
M8      2.000        6.00       whole L
M9      2.000        6.25       whole L, pins of ``VDD`` and ``VSS``
======= ============ ========== =========================================

The tile columns stand exactly eight M7 periods apart, so every tile sees
the same straps. In the tile's own coordinates the VDD straps are centred
at x = 3.105 + 12.42 k (k = 0 to 7) and the VSS straps at x = 9.315 +
12.42 k (k = 0 to 6, since the last one passes beyond the pins). The
tile's own analysis is fed where these cross its M6 pins.

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9
0.114 um. M8 and M9 are at the kit's widest strap (2 um), with room for its
1 um wide-metal spacing.

2 Bumps
=======

Bumps stand at (25 + 50 i, 25 + 50 j) um wherever the 16 um pad lies
inside the L, VDD where i + j is even. The M9 VDD straps run under the
centre of every bump column, so a VDD pad covers three VDD straps and a
VSS pad two VSS straps. There are 19 bumps of each net. The feed points
for the sign-off analysis (three points along each strap under a pad, 171
for VDD and 114 for VSS) are written by ``scripts/bump_sources.py`` from
the placed DEF, as ``build/bin_top/bump_sources.toml``, which a sign-off
configuration can include. The script stops if a pad covers no strap of
its net.

3 Estimated drop
================

The analysis took 35 mW for each tile, 5 mW for each SRAM and an activity
of 0.2 for the top's cells, at the slow corner (0.63 V), with the platform's
layer resistances and the extraction rules' values for M8 and M9. The
worst static drop of each net after each step is given below. The first
four rows used the 101 um tile estimate and the 295.9 um wide outline, the
last three the tile's own views and the final outline.

=============================== ======= ======= ========= ========= ========
Step                            VDD (%) VSS (%) tiles (%) SRAMs (%) cells (%)
=============================== ======= ======= ========= ========= ========
M8 and M9 at 1.8 um             4.07    4.06    1.71      4.07      2.76
M5 straps over the SRAMs        3.65    3.57    1.71      3.65      2.70
M8 at 2.0 um                    3.19    3.38    1.50      3.38      2.50
wide M6 pairs over the hub      2.48    2.61    1.27      2.61      2.16
tile views, hub to 82.5 um      1.87    2.61    1.98      2.61      2.24
SRAM pairs back to back         1.85    2.25    1.96      2.25      2.12
M9 at 2.0 um                    1.80    2.15    1.87      2.15      2.03
=============================== ======= ======= ========= ========= ========

With M8 and M9 made ideal in the first run, the SRAMs alone still dropped
2.1%, because their 8 um M4 rails were reached by one or two M5 straps. The
dense M5 straps over each SRAM brought that part to 0.8% (VDD) and 1.4%
(VSS). With M8 and M9 ideal in the run with the tile's views, the whole
top dropped 0.52% (VDD) and 0.71% (VSS), so the rest is the spread
through the mesh from the bumps.

The hub has a single row of bumps, so its current runs east and west to
pads 100 um apart. The worst places were its ends. Shortening the hub to
end 8 um past the VSS bump at x = 275 um brought the east end (VDD) from
2.38% to 1.85%, and moving the SRAMs off the south-west corner brought
the west end (VSS) from 2.61% to 2.25%. The analysis puts each tile's
whole current at one point, so the tiles read 1.6% to 1.9% at 35 mW and
1.2% to 1.4% at 25 mW.

4 Open
======

The top's limit is 1.8%, and the estimate misses it by 0.35% (VSS, at the
first write buffer) at 35 mW a tile and by 0.29% at 25 mW. The estimate rests on assumed tile power and activity. The
sign-off run with the power-virus workload and the routed top will give
the figure that counts.
