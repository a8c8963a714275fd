.. ===========================================================================
.. 025_release_1_3_first_layouts.rst    First layouts of the gated RTL
.. ===========================================================================

==============================================
025 First layouts of the release 1.3 RTL
==============================================

Both levels were laid out again from the RTL of commit ``34d5e01`` and its
outline fix (``aac28df``): the done-word pool fields in the RTL, the
delivery of each primitive to its owning tiles, and the clock gates of
the tile and the top decided in run 024. The tile and the top were then
signed off in the working build, the tile's mixed run was measured, and
the own checks of ``make signoff`` ran on the final layouts. This is not a
clean-checkout run, and the Vt recovery stage was tried beside the flow,
not in it.

.. code-block:: text

   SIGNOFF PASS bin_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bin_top: 30 passed; not applicable: frozen, antenna, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The
tile's run was made before its power goals were added to its
configuration.

1 Layout fixes on the way
=========================

Three stages stopped or missed on the new RTL, and each was fixed before
the runs above.

- The tile's core was sized at 58% of its cell area, so the gated RTL gave
  a tile of 103.85 um, and the top's macro placement refused its
  10.09 um channel. The outline of run 007 (104.009 um square) is now set
  directly, as the limits fix it at RTL freeze.
- Synthesis buffers ``scan_en`` at the top's own level with two inverters,
  since the new clock gates raise its fanout. The unit count now takes a
  buffer of an input port as the top's.
- The top's repair after routing, with a hold margin of 30 ps, found
  11,742 ends under it, left the worst at 6.8 ps and undid every round
  that followed, and the sign-off read +7.6 ps of hold. With a margin of
  18 ps six rounds were kept and the repair ended at +18.0 ps by its own
  extraction. The sign-off reads +16.1 ps.

2 Figures
=========

The figures below compare the signed-off layouts with release 1.2 (runs
023 and 024). Power is at TT in the power-virus window unless named.

============================== ============ ============ ============ ============
Figure                         Tile, 1.2    Tile, 025    Top, 1.2     Top, 025
============================== ============ ============ ============ ============
setup at SS, every mode        +24.4 ps     +34.2 ps     +28.3 ps     +26.6 ps
hold at FF, every mode         +11.4 ps     +11.1 ps     +10.6 ps     +16.1 ps
power, virus window            8.817 mW     6.807 mW     157.34 mW    129.56 mW
own cells, virus window        8.817 mW     6.807 mW     35.49 mW     23.80 mW
power, mixed run               4.812 mW     2.891 mW     --           --
leakage of own cells           0.1222 mW    0.1081 mW    0.1659 mW    0.1593 mW
clock network                  1.646 mW     1.310 mW     6.879 mW     4.657 mW
drop, VDD / VSS                0.32/0.31%   0.25/0.22%   1.38/1.43%   1.33/1.39%
cells at synthesis             28,060       28,192       29,835       30,281
spare cells                    418 (1.5%)   418 (1.5%)   660 (2.2%)   682 (2.25%)
SLVT share                     11.9%        10.3%        7.6%         7.4%
============================== ============ ============ ============ ============

The top's own cells are the sign-off's power less the tiles and SRAMs
(``make unit-power-top``), and their leakage leaves out the clock
network's, as run 024 does. The SRAMs' 51.3 mW is an estimate.

Against the goals of release 1.3, the tile's virus window is 22.8% lower
(goal 10%), its mixed run 39.9% lower (goal 20%) and the top's own cells
32.9% lower (goal 10%). Leakage is 11.5% lower in the tile and 4.0% at the
top, against the goal of 25%, because the Vt recovery stage is not yet in
either flow.

Most of the tile's saving in the mixed run is in the units that had
little to do there. The table below gives them by unit (mW).

============== =========== =========== =========== ===========
Unit           Mixed, 1.2  Mixed, 025  Virus, 1.2  Virus, 025
============== =========== =========== =========== ===========
clock tree     1.484       0.906       1.646       1.310
setup          1.117       0.648       2.59        2.42
input          0.463       0.072       1.19        0.174
packer         0.567       0.187       0.880       0.521
stepper        0.510       0.471       0.984       0.910
evaluators     0.341       0.317       0.833       0.787
mask           0.131       0.129       0.305       0.303
encoder        0.127       0.093       0.310       0.311
============== =========== =========== =========== ===========

At the top the distributor fell from 6.88 to 3.85 mW, the record return
from 5.86 to 4.20 mW, the AXI stage from 3.00 to 1.52 mW, each write
buffer from about 0.65 to 0.31 mW, and the clock tree from 6.88 to
4.66 mW.

3 Own checks
============

The own steps of ``make signoff`` ran on the final layouts. All passed but
flat timing.

.. code-block:: text

   flat_goals: pass  setup +26.7 ps (func axi_clk) in build/flat/routed/slow.rpt, goal +20 ps
   flat_goals: FAIL  hold +8.4 ps (shift core_clk) in build/flat/routed/fast.rpt, goal +10 ps
   check_scan_shift: PASS, 72 chains of bin_top shift 99103 flops in 1650 cycles
   reset_check: PASS, 13 control outputs of bin_top known through both resets and each alone
   check_vt_mix: PASS, SLVT is 10.3% of cells (limit 28%), 11189 flops and 77 clock gates LVT
   spare_check: PASS, 31 clusters of 22 cells in bin_top, 682 spares of which 62 flops

The flat miss is the scan link into ``u_return.g_lane[7].hub_data[3]`` in
shift mode, which the top's own sign-off times at more than +16 ps. It is
open. The top's spares are 2.25% of its cells, above the 2% asked: its 31
clusters are set by the areas that must each hold one (the units, the
hub, the channel halves, the slice's strip and the surroundings of each
SRAM), not by the spare fraction, which was lowered from 1.2% to 1.0% to
no effect.

4 Vt recovery beside the flow
=============================

The Vt recovery stage (``make vt-tile``, ``make vt-top``) ran on copies of
release 1.2's routed tile and of this run's routed top, with the
sign-off's own extraction of each. Its results were signed off with
``--only timing,power,parasitics,electrical`` (and DRC and LVS on the
tile's GDS), at the guards of +25 ps setup and +12 ps hold.

============================== ============ ============ ============ ============
Figure                         Tile before  Tile after   Top before   Top after
============================== ============ ============ ============ ============
leakage of own cells           0.1222 mW    0.0567 mW    0.1623 mW    0.0433 mW
power, virus window            8.817 mW     7.686 mW     129.56 mW    128.91 mW
setup at SS, func              +24.4 ps     +24.6 ps     +26.6 ps     +24.9 ps
hold at FF, every mode         +11.4 ps     +11.8 ps     +16.1 ps     +16.6 ps
SLVT share                     11.9%        3.5%         7.4%         0.2%
============================== ============ ============ ============ ============

The stage then ran on this run's own tile in the same way. It swapped
22,210 cells in 11 minutes, and the sign-off read the results below.

============================== ============ ============
Figure                         Tile 025     Tile 025,
                                            after
============================== ============ ============
leakage of own cells           0.1081 mW    0.0565 mW
power, virus window            6.807 mW     6.591 mW
setup at SS, func              +34.2 ps     +25.0 ps
hold at FF, every mode         +11.1 ps     +11.1 ps
SLVT share                     10.3%        3.5%
============================== ============ ============

On release 1.2's tile the stage swapped 23,872 cells and took 6 to 9
minutes. Its own timing on the sign-off's SPEF matched the sign-off within
0.4 ps. The layout tool's own extraction read hold within -0.5 to +1.1 ps
of the sign-off's at the 20 worst ends of both levels, so the 12 to 15 ps
gap of run 020 does not show on these layouts. Setup does not correlate:
the two extractions differ by 20 to 34 ps on some paths, the more so once
cells are RVT, so the stage times with the sign-off's SPEF alone.

5 Not checked
=============

The Vt recovery stage is not yet part of either level's flow, so its
results were not fed to the top, and the gate simulation, equivalence and
drop checks did not run on them. The top's leakage figure before the
stage differs slightly between the unit table (0.1593 mW, without the
clock network) and the stage's own count (0.1623 mW). The sustained
workload was not measured again. The SRAMs' figures are estimates.
