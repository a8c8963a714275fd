.. ===========================================================================
.. 021_release_1_1.rst    Sign-off of release 1.1 from a clean checkout
.. ===========================================================================

=================================================
021 Sign-off of release 1.1 from a clean checkout
=================================================

A clean checkout of commit ``1c46686`` was made beside the locked limits
with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--record``
rebuilt both levels from RTL, signed off the tile and then the top, and
ran the project's own checks on the final layouts. Every step passed, in
3,111 s (52 minutes) on the flow's default of 8 threads. The
run renewed ``runs/signoff.csv``, whose figures had moved with the spares
and the repair margins of run 020, and the release commit adds that file
and the documents to ``1c46686``. The top's layout repeats the timing of
run 020's last trial exactly. That trial built its tile on 6 threads, and
its tile and the flat figures differ a little from this run's.

1 Steps
=======

The summary that ``scripts/signoff_steps.sh`` wrote is given below.

.. code-block:: text

   sign-off steps of 1c46686, 2026-12-23 05:23 UTC
   PASS  signoff_tile        935
   PASS  signoff_top        1996
   PASS  flat_timing         148
   PASS  scan_tile             5
   PASS  scan_top              8
   PASS  reset_tile            0
   PASS  reset_top             3
   PASS  vt_tile               1
   PASS  vt_top                1
   PASS  floorplan_tile        5
   PASS  floorplan_top         9
   PASS  spare_cells           1
   signoff: PASS, 12 passed (signoff_tile signoff_top flat_timing scan_tile
            scan_top reset_tile reset_top vt_tile vt_top floorplan_tile
            floorplan_top spare_cells)

The own steps were the flat timing of the routed levels with its goals,
the scan shift through all 72 chains of the final netlists, the reset
simulations from unknown of the tile's and the top's final netlists, the
Vt mix, the floorplan and scan checks of both final layouts and the spare
check. Their lines were these.

.. code-block:: text

   SIGNOFF PASS bin_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bin_top: 30 passed; not applicable: frozen, antenna, faults, record
   flat_goals: pass  setup +23.8 ps (func core_clk) in build/flat/routed/slow.rpt, goal +20 ps
   flat_goals: pass  hold +10.6 ps (func core_clk) in build/flat/routed/fast.rpt, goal +10 ps
   check_scan_shift: PASS, 8 chains of bin_tile shift 11181 flops in 1654 cycles
   check_scan_shift: PASS, 72 chains of bin_top shift 99336 flops in 1654 cycles
   reset_check: PASS, 3 control outputs of the bin_tile netlist known through reset
   reset_check: PASS, 13 control outputs of bin_top known through both resets and each alone
   check_vt_mix: PASS, SLVT is 11.9% of cells (limit 28%), 11219 flops and 65 clock gates LVT
   check_vt_mix: PASS, SLVT is 7.6% of cells (limit 28%)
   check_floorplan: PASS, bin_tile meets its floorplan and scan targets
   check_floorplan: PASS, bin_top meets its floorplan and scan targets
   spare_check: PASS, 19 clusters of 22 cells in bin_tile, 418 spares of which 38 flops
   spare_check: PASS, 30 clusters of 22 cells in bin_top, 660 spares of which 60 flops

2 Figures
=========

The figures of both levels are given below, beside those of run 018
(release 1.0). Power and drop rest on the SRAMs' abstract, typical-only
models and are estimates.

=================================== ================ ================ ================ ================
Figure                              Tile, run 018    Tile, run 021    Top, run 018     Top, run 021
=================================== ================ ================ ================ ================
setup slack, SS, every mode         +41.1 ps         +24.4 ps         +41.5 ps         +28.3 ps
hold slack, FF, every mode          +11.4 ps         +11.4 ps         +12.0 ps         +10.6 ps
flat timing, setup SS / hold FF     --               --               +40.3 / +3.6 ps  +23.8 / +10.6 ps
static drop, VDD                    0.306%           0.324%           1.387%           1.375%
static drop, VSS                    0.304%           0.312%           1.769%           1.433%
power, virus window, TT             8.64 mW          8.82 mW          155.1 mW         157.3 mW
cells at synthesis                  28,060           28,060           29,907           29,805
spare cells                         --               418              --               660
cell area, routed                   7,109 um2        7,039 um2        8,141 um2        8,629 um2
utilization                         69.0%            68.3%            67.3%            67.6%
wire length                         248,577 um       247,156 um       893,258 um       913,831 um
clock slew at register pins, TT     57.9 ps          50.4 ps          49.0 ps          40.5 ps
DRC violations, sampled windows     0 (36 of 121)    0 (36 of 121)    0 (308 of 1,537) 0 (308 of 1,537)
lines and branches covered          99.4%, 98.1%     99.4%, 98.1%     99.7%, 98.6%     99.7%, 98.6%
mutants caught, all and control     30/30, 20/20     30/30, 20/20     27/30, 19/20     27/30, 19/20
=================================== ================ ================ ================ ================

The tile's setup fell by 16.7 ps with the spares and the extraction's cut
resistances, and stays above the goal of +20 ps. The top's own cells grew
by 488 um2, with the spares and the hold buffers of the wider repair
margins. Both levels at 1.25 times power reach (0.324% + 1.433%) x 1.25
= 2.20%, within the limit of 3%.

3 Hand-off
==========

``make top-views handoff`` then wrote both levels' views and its check
passed. The manifest names the checkout dirty, because ``--record`` had
rewritten ``runs/signoff.csv`` in it.

.. code-block:: text

   handoff_manifest: 46 files, commit 1c466867a645, dirty yes
   check_handoff: PASS build/handoff: 46 views, layouts, parasitics and tile views as signed off, manifest matches

``make ir-maps tile-image top-image spare-tables integration-tables``
then redrew the drop maps and the layout pictures and wrote the generated
tables of the integration notes from this run.

4 The release commit
====================

``make signoff``, without ``--record``, then ran on a clean checkout of the
release commit ``320cf0b`` itself, which adds the renewed record and the
documents to ``1c46686``. It passed every step in 2,669 s, the record
check included, with every figure above unchanged.

.. code-block:: text

   SIGNOFF PASS bin_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bin_top: 31 passed; not applicable: frozen, antenna, faults
   signoff: PASS, 12 passed (signoff_tile signoff_top flat_timing scan_tile scan_top reset_tile reset_top vt_tile vt_top floorplan_tile floorplan_top spare_cells)

5 Not checked
=============

The sign-off's DRC sampled windows of each layout, the kit has no antenna
rules and no device LVS deck, and the SPEF of the three corners are the
same file because the kit's extraction has one RC set. Four mutants of the
top's draw remain survivors by the sign-off's count (run 016).
