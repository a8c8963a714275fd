.. ===========================================================================
.. 003_tile_synthesis.rst    First synthesis of bin_tile and its sizing
.. ===========================================================================

==============================
003 Tile synthesis and sizing
==============================

The first synthesis of ``bin_tile`` ran at full size on the RTL with
``EVALUATORS`` at 32, then at 16 and 48 for the sizing decision. It read the
slow-corner Liberty (0.63 V, 100 C) of LVT and SLVT and the tile's flow SDC
(943.4 ps, 28 ps of setup uncertainty, 5% derates). Flops and clock gates
were held to LVT. Each unit was built within its own borders, so the cells
below belong to the unit that the RTL gives them. The synthesis notes are
kept with the tools' log excerpts.

1 Cells by unit
===============

The table gives the cells and flops of each unit at the three sizes. The
row ``bin_tile`` holds the tile's own glue (the tile number register and
ties).

===================== ============ ============ ============ ============
Unit                  Cells (16)   Cells (32)   Cells (48)   Flops (32)
===================== ============ ============ ============ ============
``tile_input``        3,596        3,593        3,663        1,940
``tile_setup``        11,696       11,581       21,590       3,812
``tile_stepper``      2,031        1,998        2,045        656
``tile_evaluators``   6,389        6,203        16,980       2,880
``tile_mask``         1,762        1,668        1,718        1,032
``tile_encoder``      1,228        1,250        2,439        77
``tile_packer``       1,755        1,750        1,803        780
``bin_tile``          19           17           178          4
total                 28,476       28,060       50,416       11,181
===================== ============ ============ ============ ============

At 32 the estimate of the layout meets 943.4 ps with 5 ps to spare. The
Vt mix of the netlist is 93.3% LVT, 6.4% SLVT and 0.2% RVT, the last being
the 65 clock gates that the RTL instantiates as ``ICGx1_ASAP7_75t_R``.

2 Sizing
========

32 evaluators come nearest 25,000 cells (28,060, 12% over). 16 evaluators
save nothing, because the RTL keeps four rows of per-sample offsets and the
same sign-test array at 16 and 32, so the tile would halve its throughput
for 1.5% more cells. 48 evaluators take 50,416 cells, double the estimate.
``EVALUATORS`` therefore stays at 32, as planned.

Against the plan's estimates, ``tile_setup`` is more than twice its 5,000
cells, and the flops are far more than a cell budget of 25,000 suggests:
11,181, of which 2,880 hold the evaluators' offsets and 1,940 the input
FIFO.

3 Findings and fixes
====================

**Scan chain length.** With 11,181 flops the four chains that the
interface first gave a tile would have held 2,795 flops each, against the
limit of 1,500. The first placement stitched four chains and the floorplan
check failed on all four. The interface now gives a tile eight chains
(``scan_in[7:0]``), and the stitched chains hold 1,397 or 1,398 flops.

**Unit borders.** Optimising across unit borders gave 28,075 cells and an
estimate 9 ps short of the clock, and it regrouped the evaluators' sign
tests into ``tile_mask`` (which then showed 4,505 cells against 2,881 for
the evaluators). Building each unit within its borders gave 28,060 cells,
5 ps to spare and true per-unit counts, so the synthesis script keeps the
borders.

=============================== =================== ===================
Quantity                        Across borders      Within borders
=============================== =================== ===================
cells                           28,075              28,060
estimate against 943.4 ps       9 ps short          5 ps to spare
``tile_evaluators`` cells       2,881               6,203
``tile_mask`` cells             4,505               1,668
=============================== =================== ===================

4 Open points
=============

The clock gates are RVT cells in the RTL, while the plan keeps flops and
clock buffers LVT. They count as 0.2% of cells and pass the Vt check, but
their delay sits in every gated clock path.
