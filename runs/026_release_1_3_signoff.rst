.. ===========================================================================
.. 026_release_1_3_signoff.rst    Sign-off of release 1.3 from a clean checkout
.. ===========================================================================

=================================================
026 Sign-off of release 1.3 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``e2c4575``, with an empty home folder and a build folder of its own. It
rebuilt both levels from RTL through the Vt recovery stage, signed off the
tile and then the top, measured the tile's mixed run and the top's own
cells against their goals, and ran the project's own checks on the final
layouts. The run took 179 minutes.

.. code-block:: text

   SIGNOFF PASS bin_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bin_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   signoff: FAIL, 1 failed (flat_timing), 13 passed (signoff_tile signoff_top power_mixed power_top scan_tile scan_top reset_tile reset_top vt_tile vt_top floorplan_tile floorplan_top spare_cells)

The checkout stood outside the project's parent folder, so the sign-off
found no lock to compare with and gave the lock check as not applicable.
The lock check of the same commit passed in CI (``PASS lock``), on a
clean clone beside the project. Both runs wrote their figures to
``runs/signoff.csv``.

1 What changed since run 025
============================

The Vt recovery stage now stands in both flows, between the routed
database and the final files. It reads the sign-off's extraction of the
routed DEF, swaps cells to a higher Vt of the same footprint where the
slack allows, and holds setup at +25 ps and hold at +12 ps, or where they
started if lower. The final DEF, netlist, GDS, SPEF and views of each level
are written from its result, so the top is built on the recovered tile.

The timing views of both levels are now written from the sign-off's
extraction of the routed level instead of the layout tool's. The
layout tool's extraction put the tile's input hold constraints up to
5.8 ps short of the sign-off's and its scan outputs up to 1.3 ps late,
which is the kind of gap that left flat hold at +8.4 ps in run 025. The
stage changes no wire, so the extraction of the routed DEF serves the
final one.

The top's channels and strip are each one spare area instead of two
halves, which took the top's spares from 31 clusters (2.25%) to 26
(1.86%). The top's own cells are held to their power and leakage goals
in the step ``power_top``, and the top's configuration takes goals on the
whole top's power and leakage.

2 Vt recovery
=============

The table below gives the stage's own count on the sign-off's parasitics,
at SS for leakage.

============================== ============ ============ ============ ============
Figure                         Tile before  Tile after   Top before   Top after
============================== ============ ============ ============ ============
leakage at SS, func            717.4 uW     473.1 uW     1,124.9 uW   426.0 uW
SLVT cells                     10.3%        3.5%         7.0%         0.5%
RVT cells                      0%           53.4%        0%           76.9%
setup at SS, func              +34.1 ps     +25.0 ps     +31.1 ps     +25.0 ps
hold at FF, func               +10.7 ps     +11.1 ps     +16.5 ps     +17.2 ps
cells swapped                  --           22,210       --           54,713
run time                       --           18 min       --           22 min
============================== ============ ============ ============ ============

At the top, 4,270 swaps were refused for setup and none for hold. The
stage's correlation report compares the layout tool's extraction with the
sign-off's on the final databases. Hold agrees within 1.5 ps at both
levels. Setup at SS does not: the layout tool's extraction reads the
tile's worst end 18.8 ps and the top's 27.0 ps worse, so the stage times
with the sign-off's parasitics alone.

3 Figures
=========

The figures below compare release 1.3 with release 1.2 (runs 023 and
024). Power is at TT in the power-virus window unless named.

============================== ============ ============ ============ ============
Figure                         Tile, 1.2    Tile, 1.3    Top, 1.2     Top, 1.3
============================== ============ ============ ============ ============
setup at SS, every mode        +24.4 ps     +25.0 ps     +28.3 ps     +24.9 ps
hold at FF, every mode         +11.4 ps     +11.1 ps     +10.6 ps     +17.2 ps
power, virus window            8.817 mW     6.591 mW     157.34 mW    127.06 mW
own cells, virus window        8.817 mW     6.591 mW     35.49 mW     23.03 mW
power, mixed run               4.812 mW     2.785 mW     --           --
leakage of own cells           0.1222 mW    0.0565 mW    0.1672 mW    0.0464 mW
clock network                  1.646 mW     1.310 mW     6.879 mW     4.588 mW
drop, VDD / VSS                0.32/0.31%   0.24/0.22%   1.38/1.43%   1.32/1.38%
cells at synthesis             28,060       28,192       29,835       30,281
spare cells                    418 (1.5%)   418 (1.5%)   660 (2.2%)   572 (1.86%)
SLVT share                     11.9%        3.5%         7.6%         0.5%
line and branch coverage       99.4, 98.1%  99.4, 98.0%  99.7, 98.6%  99.7, 98.5%
============================== ============ ============ ============ ============

Leakage of own cells counts every standard cell of the level but fill and
taps, the clock network included. For the tile it is the sign-off's
``leakage_power_mw``, and for the top the goal figure of
``make power-top-goals``. The SRAMs' 51.3 mW and their leakage are
estimates.

The hot spots of the drop maps (``make ir-maps``, ``doc/images/ir_*.png``)
are listed below, before (run 024, release 1.2's layouts, and run 025) and
after, in mV at the 0.7 V supply.

========== ================================ ================================
Rail       Before                           Run 026
========== ================================ ================================
top, VSS   10.0 mV (1.43%, run 024),        9.68 mV (1.38%), pins of
           9.71 mV (run 025), pins of       pointer SRAM 1
           pointer SRAM 1
top, VDD   9.66 mV (1.38%, run 024),        9.27 mV (1.32%), pins of
           9.31 mV (run 025), write         write buffer 0
           buffer 0
tile, VDD  2.24 mV (0.32%, run 024),        1.70 mV (0.24%), tile clock
           1.73 mV (run 025)                buffers
tile, VSS  2.17 mV (0.31%, run 024)         1.56 mV (0.22%), tile clock
                                            buffers
========== ================================ ================================

Run 024's figures are its percentages at 0.7 V, and the locations named
before are run 025's, which run 024's record does not give. The spots
stay where run 025 had them and are lower by 0.03 to 0.04 mV, and those
of release 1.2 are lower by 0.3 to 0.7 mV.

The goals of release 1.3 stand against run 024 as below. Each is checked
in ``make signoff``: the tile's in its configuration, the mixed run's in
its own, and the top's own cells in the step ``power_top``.

================================ ========== ========== ======== ========= ======
Goal                             Run 024    Run 026    Change   Goal      State
================================ ========== ========== ======== ========= ======
tile, mixed run                  4.812 mW   2.785 mW   -42.1%   -20%      met
tile, virus window               8.817 mW   6.591 mW   -25.2%   -10%      met
top's own cells, virus window    35.49 mW   23.03 mW   -35.1%   -10%      met
tile leakage                     0.1222 mW  0.0565 mW  -53.7%   -25%      met
top's own leakage                0.1672 mW  0.0464 mW  -72.3%   -25%      met
================================ ========== ========== ======== ========= ======

The tile's units are given below in mW, virus window and mixed run, from
``make unit-power`` and the mixed run's table.

============== ========== ========== ========== ==========
Unit           Virus, 024 Virus, 026 Mixed, 024 Mixed, 026
============== ========== ========== ========== ==========
u_setup        2.59       2.352      1.12       0.626
clock tree     1.65       1.310      1.48       0.906
u_stepper      0.984      0.878      0.510      0.453
u_evaluators   0.833      0.724      0.341      0.281
u_packer       0.880      0.510      0.567      0.184
u_encoder      0.310      0.303      0.127      0.091
u_mask         0.305      0.293      0.131      0.123
u_input        1.19       0.166      0.463      0.066
leakage        0.120      0.054      0.120      0.054
tile           8.82       6.591      4.81       2.785
============== ========== ========== ========== ==========

The top's own cells are given below in mW, from ``make power-top-goals``.
The tiles count with their own run's 6.591 mW each (52.73 mW) and the SRAMs
with 51.30 mW (estimate).

============================ ========== ==========
Unit                         Run 024    Run 026
============================ ========== ==========
clock tree                   6.88       4.588
u_return                     5.86       3.897
u_distributor                6.88       3.759
u_drainer.u_issue            2.12       1.829
u_drainer.u_stage            3.00       1.547
readers, both                2.26       2.210
u_drainer.u_slice            1.49       0.974
u_drainer.u_lists            0.871      0.857
u_input                      0.456      0.492
write buffers, all eight     5.26       2.485
other                        0.414      0.392
own cells                    35.5       23.03
============================ ========== ==========

4 Own checks
============

Every own step passed but flat timing.

.. code-block:: text

   unit_power: goal own_mw 23.0311 mW, at most 31.9400 mW: PASS
   unit_power: goal own_leakage_mw 0.0464 mW, at most 0.1254 mW: PASS
   signoff_steps: power_mixed goals pass
   check_scan_shift: PASS, 72 chains of bin_top shift 99103 flops in 1650 cycles
   reset_check: PASS, 13 control outputs of bin_top known through both resets and each alone
   check_vt_mix: PASS, SLVT is 3.5% of cells (limit 28%), 11189 flops and 77 clock gates LVT
   check_vt_mix: PASS, SLVT is 0.5% of cells (limit 28%)
   check_floorplan: PASS, bin_top meets its floorplan and scan targets
   spare_check: PASS, 19 clusters of 22 cells in bin_tile, 418 spares of which 38 flops
   spare_check: PASS, 26 clusters of 22 cells in bin_top, 572 spares of which 52 flops

5 Flat timing
=============

Flat timing reads hold at +11.1 ps, which meets its goal of +10 ps, so
the views from the sign-off's extraction closed run 025's hold miss.
Setup misses its goal of +20 ps at two kinds of end.

.. code-block:: text

   flat_timing routed slow: setup -1.2 ps (func core_clk), hold 23.0 ps (func core_clk), ...
   flat_timing routed fast: setup 156.2 ps (func axi_clk), hold 11.1 ps (func core_clk), ...
   flat_goals: FAIL  setup -1.2 ps (func core_clk) in build/flat/routed/slow.rpt, goal +20 ps

The first is ``u_setup.g_edge[0].constant[22]`` and ``[26]`` of
``u_tile5`` alone, on a path from ``u_input.count[1]`` inside the tile.
The same ends of the seven other copies read +34.2 ps in the same run,
and +34.6 ps in the tile's own sign-off. The paths of ``u_tile0`` and
``u_tile5`` have the same cells, pins, input slews and loads, but four
gates of the last eight read 8 to 14 ps slower in ``u_tile5``. The
difference stayed with ``u_tile5`` on one thread and with the tiles'
parasitics read in the other order, and no pin of those gates is held
constant. Its cause was not found.

The second is ``m_axi_awaddr``, at +12.9 ps. Its port budget is taken
from the register nearest the mean clock arrival, and flat timing
chooses ``u_wbuf3.capture_data[5]`` where the top's sign-off chooses
``u_drainer.u_stage.skid_data[118]``, which reads the same path at
+53.5 ps. Both recovery stages set their setup guard on each level's own
timing, so the stage took slack that flat timing needs at these ends.
The item stands in ``signoff/pending``.

6 Not checked
=============

The lock check did not run in this checkout (see above). The sign-off's
DRC sampled windows of each layout. The kit has no antenna rules, no
device-level LVS deck and one RC set. The sustained workload was not
measured apart from the sign-off's bench goals. The SRAMs' figures are
estimates.
