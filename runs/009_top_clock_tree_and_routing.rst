.. ===========================================================================
.. 009_top_clock_tree_and_routing.rst    Tree, routing and GDS of bin_top
.. ===========================================================================

=====================================
009 Top clock trees, routing and GDS
=====================================

The top was placed again on the routed tile of run 008 (104.009 um square)
with the RTL's AXI and reset cuts, and then taken through its clock trees,
global and detailed routing, fill, the final report and the GDS, on 8
threads. Slack is the flow's own, at the slow corner (setup) and the fast
corner (hold) with 5% derates, from the flow SDC.

1 Placement
===========

Placed timing met both clocks with no failing endpoint (run 001 had
-436 ps on the fabric clock). The worst core path had 192.5 ps and the
worst fabric path 60.6 ps before the tree, and 160.9 ps and 62.3 ps on the
final outline below.

2 Clock trees
=============

SRAM clock pins are taken off their nets before the tree is built and put
on the leaf net of the nearest flop of the same clock afterwards, because
the builder drives hardened blocks from an early branch that allows for
their own insertion (about 225 ps for the tile at the slow corner). After
the first tree, one path failed.

.. code-block:: text

   u_drainer.u_slice.u_w_main_gate.u_cell/ENA (ICGx4DC_ASAP7_75t_L)  -26.9 (VIOLATED)
   m_axi_wready (in) -> OR2x6 -> AND2x4 -> ENA, gate clock 305.9 ps, library setup 97.2 ps

The gate that loads the W channel's output register is enabled by
``m_axi_wready``, behind the 55% port budget, and stands about 180 ps
ahead of its registers in the tree. The repair had sized it to a DC
variant, whose enable setup is 75 to 95 ps against 45 to 55 ps for the
plain ``ICGx1`` to ``ICGx5``. The DC gates are barred at the top, and the
path then met with 12.9 ps (the worst fabric path after the tree was the
AW gate's, 5.7 ps).

3 Global routing
================

The first global routing overflowed by 234,740 tracks, then 48,000 after
its extra iterations. The overflow lay in two places, read off the
congestion report in 20 um bins.

* The hub (x 60 to 200 um), east and west, across the write-buffer SRAM
  pairs. The SRAMs block M1 to M4 over 33.6 um of the hub's 44.3 um core
  height, so east-west wiring had M6 alone over them and about 10 um of
  M2, M4 and M6 above them.
* The row channels, where one broadcast register for both tiles of a row
  carried the 256-bit bus 106 um along a 10 um channel.

The hub was made 70.2 um tall (80 more rows) and each tile got its own
broadcast register under its pins. Rows had also been cut flush with the
SRAMs, because the row cutter took each macro's own, uneven halo in place
of the rows' halo, and the supply rails on those rows touched the SRAMs'
M1 and M2 obstructions. The rows are now cut with the halos set aside.

============================ ============ ============ ============ ============
Global routing               first        taller hub,  rows cut     SRAM pairs
                                          tile regs    with halo    on phase
============================ ============ ============ ============ ============
first routes, tracks over    234,740      144,068      --           --
final, tracks over reserve   48,262       2,695        2,044        1,507
final, edges short of tracks 3,119        35           47           18
============================ ============ ============ ============ ============

The remaining edges lie in the middle channel, where the AXI path's stage
and its repeaters sit, and in the first channel above the hub.

4 Detailed routing
==================

The first detailed routing left 3,502 violations in three groups.

* 2,000 spacing faults on M1 and M2 between the rails and the SRAMs'
  obstructions, gone with the row cut above.
* 518 end-of-line faults between the notch's pins and the notch, which
  the router treats as an obstruction. The primitive stream's pins and
  ``axi_rst_n`` now stand 96 nm inside the edge.
* About 670 M4 faults at the pins of two SRAMs, ``u_wbuf1`` and
  ``u_wbuf7``. The pins are 24 nm squares on the macro's edge, and the
  router ran wires from them into the SRAMs' M4 supply rails. Of the eight
  SRAMs, the two whose pin edge lay 2 nm from an M5 track failed and the
  six at other phases did not. Every pair now stands on the sites' grid at
  the phase of the pair that had no fault (0.030 um past a multiple of the
  48 nm M5 pitch).

The routing then ended with 0 violations.

5 Figures by stage
==================

The figures of the first routed top are given below, and beside them
those of the top as it stands after the changes of run 010 (SRAM clock
buffers, the pointer SRAMs moved, port buffers and hold repair after
routing).

========== ========== ===== ======== ========= ===== ========= =====
Stage      WNS (ps)   TNS   Hold(ps) Overflow  DRC   Area um2  Util
========== ========== ===== ======== ========= ===== ========= =====
tree       +10.2      0     +10.0    --        --    --        --
global     +7.3       0     +9.9     1,507     --    --        --
final      +21.9      0     +8.5     --        0     97,717    67%
tree, 010  +19.1      0     +10.0    --        --    96,156    66%
global     +4.0       0     +9.8     726       --    97,750    67%
final      +23.4      0     +11.1    --        0     97,815    67%
========== ========== ===== ======== ========= ===== ========= =====

Area is the flow's design area, tiles and SRAMs included. The clock trees
at the slow corner, read by the project's clock report on the extracted
top, are given below.

========== ======= ======= ======= ========== ======== ==========
Clock      Sinks   Ins min Ins max Skew (ps)  Buffers  Port offs.
========== ======= ======= ======= ========== ======== ==========
core_clk   4,791   561.2   605.0   43.8       161      23.0
axi_clk    5,097   462.8   519.2   56.4       225      15.0
========== ======= ======= ======= ========== ======== ==========

Insertion counts each tile at its clock pin (333 to 350 ps) plus its own
tree from its view, so the tiles' registers sit within the top's spread.
Both trees are long because their ports are on the hub's south edge and
the top's north end is 520 um away.

6 Not checked here
==================

The sign-off's whole run of this layout is recorded in runs/signoff.csv
and the run table. The SRAM figures rest on their typical-only abstract
views and are estimates.
