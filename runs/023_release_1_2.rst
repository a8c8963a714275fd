.. ===========================================================================
.. 023_release_1_2.rst    Clean-checkout sign-off of release 1.2
.. ===========================================================================

=====================================
023 Sign-off of release 1.2
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``85f2119``, with an empty home folder, to renew the sign-off record for the
ECO's configuration. It rebuilt the tile and the top of release 1.1 from
RTL, signed both off, made the ECO on the rebuilt top, signed it off as
``bin_top-eco`` and ran every own check. One step failed.

.. code-block:: text

   FAIL  eco_layout          116  make ... eco-final
   /bin/bash: line 1: build/bin_top_eco/eco_edit.log: No such file or directory
   PASS  signoff_eco        1484  sign_off signoff-eco bin_top-eco
   signoff: FAIL, 1 failed (eco_layout), 19 passed

The ECO's edit step wrote its log into ``build/bin_top_eco``, which only
the ECO's synthesis creates, and in a clean checkout the layout step ran
first. The sign-off step then built the synthesis and the layout in that
order and passed. Commit ``db37e59`` makes the folder in the edit step.
Every other step passed, and the figures below were recorded in
``runs/signoff.csv``.

The release commit ``635fd25`` adds to that commit the fix, this record,
the renewed sign-off record and the documents. ``make signoff`` on a clean
checkout of it, without ``--record``, is the sign-off of the release. It
passed every step in 65 minutes, with every figure the same as below, and
the record check of all three sign-off runs compared them with
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS bin_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS bin_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS bin_top-eco: 32 passed; not applicable: antenna, faults
   signoff: PASS, 20 passed (signoff_tile signoff_top flat_timing scan_tile scan_top reset_tile
     reset_top vt_tile vt_top floorplan_tile floorplan_top spare_cells eco_layout signoff_eco
     flat_timing_eco scan_eco reset_eco vt_eco floorplan_eco spare_eco)

1 Figures
=========

The figures of both runs are given below against release 1.1 (run 021).
The tile and the top of release 1.1 came out as in run 021.

============================== ============ ============ ============
Figure                         Tile         Top, 1.1     Top, ECO
============================== ============ ============ ============
setup at SS, every mode        +24.4 ps     +28.3 ps     +28.3 ps
hold at FF, every mode         +11.4 ps     +10.6 ps     +10.6 ps
flat setup at SS / hold at FF  --           +23.8/+10.6  +23.8/+10.6
drop, VSS / VDD                0.31/0.32%   1.43/1.38%   1.43/1.38%
power, virus window            8.82 mW      157.33 mW    157.34 mW
wire length                    247,160 um   913,830 um   915,260 um
cells at synthesis             28,060       29,805       29,835
spares used                    0            0            37
cells added, removed, resized  --           --           0, 0, 0, 0
and moved
nets routed again              --           --           114
clock slew at registers, TT    50.4 ps      40.5 ps      40.5 ps
coverage, lines / branches     99.4/98.1%   99.7/98.6%   99.7/98.6%
mutants caught                 30 of 30     27 of 30     27 of 30
============================== ============ ============ ============

The ECO's synthesis holds 30 cells more than release 1.1's, and its
netlist differs in cells far from the change, so only equivalence relates
the two: the ECO's final netlist was proved equal to it and to the patched
RTL. The frozen check passed with no exception.

.. code-block:: text

   SIGNOFF PASS bin_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bin_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS bin_top-eco: 31 passed; not applicable: antenna, faults, record
   flat_goals: pass  setup +23.8 ps (func core_clk) in build/flat_eco/routed/slow.rpt, goal +20 ps
   flat_goals: pass  hold +10.6 ps (func core_clk) in build/flat_eco/routed/fast.rpt, goal +10 ps
   check_scan_shift: PASS, 72 chains of bin_top shift 99336 flops in 1654 cycles
   reset_check: PASS, 13 control outputs of bin_top known through both resets and each alone
   check_vt_mix: PASS, SLVT is 7.6% of cells (limit 28%)
   check_floorplan: PASS, bin_top meets its floorplan and scan targets
   spare_check: bin_top uses 37 of 660 spares, 623 left

On both checkouts ``make eco-views handoff`` then wrote 46 views of the
tile and the ECO's top, and its check passed. On ``85f2119``,
``make handoff-check-faults`` failed the check on each of its planted
faults.

.. code-block:: text

   check_handoff: PASS build/handoff: 46 views, layouts, parasitics and tile views as signed off, manifest matches

2 Not checked
=============

The sign-off's DRC read 308 of the top's 1,537 windows, so not every net
that the ECO routed again lies in a window that the deck read. The
router's rule check and the wiring check found nothing on them. The
SRAMs' figures are estimates.
