.. ===========================================================================
.. 011_flat_timing_routed.rst    Flat timing of the routed top and tiles
.. ===========================================================================

================================
011 Flat timing of routed levels
================================

The routed top of run 010 was timed flat with eight copies of the routed
tile, both as their sign-off runs wrote them: each level's final netlist
and its extraction at the corner (``SS.spef``, ``FF.spef``), the tile's
read once for each copy with ``-path u_tileK``. The top's SDC was read
once for each mode, one session a corner, on 4 threads. Clocks are
propagated through both levels' trees, so the tiles' own insertion meets
the top's tree here rather than through the tile's timing view. Paths that
touch an SRAM rest on its typical-only view and are estimates.

1 Result
========

The command was ``make flat-timing FLAT_STAGE=routed`` (about a minute a
corner, 389,876 leaf cells, every net of every region annotated). Its
summary lines were these:

.. code-block:: text

   flat_timing routed slow: setup 6.8 ps (func axi_clk), hold 16.5 ps (func core_clk),
     boundary setup 198.5 ps (func outward), hold 74.1 ps (shift inward),
     failing ends (func/shift/capture) setup 0/0/0, hold 0/0/0, 8 tiles, 67 s
   flat_timing routed fast: setup 154.7 ps (func axi_clk), hold 7.2 ps (func core_clk),
     boundary setup 505.6 ps (func outward), hold 25.3 ps (shift inward),
     failing ends (func/shift/capture) setup 0/0/0, hold 0/0/0, 8 tiles, 77 s

Worst slack by mode and clock is given below, in ps (setup at SS, hold at
FF).

======== ========== ========== ========== ==========
Mode     core setup axi setup  core hold  axi hold
======== ========== ========== ========== ==========
func     +40.3      +6.8       +7.2       +11.6
shift    +4,674.9   +4,152.7   +7.2       +11.6
capture  +40.3      +6.8       +7.2       +11.6
======== ========== ========== ========== ==========

No endpoint fails in any mode at either corner. The worst setup path is
the AXI path's climb from the middle channel's stage to the register
slice, as in the top's own sign-off run. The worst hold endpoints lie
inside the tiles, on scan links between neighbouring flops (7.2 ps at FF
against the tile's own +7.2 ps), so flat timing of the routed levels
takes nothing from the tile's hold. Across the tile boundary the worst
setup path keeps 198.5 ps and the worst hold path 25.3 ps, so the top's
tree, balanced to the tiles' clock-tree path from their views, holds in
flat timing too.

2 Compared with placement
=========================

Run 006 timed the placed levels with ideal clocks, before the AXI and
reset paths were cut in the RTL, and read -435.9 ps of setup on the fabric
clock. The table below sets the two runs side by side.

================== ============== ==============
Figure             006 (placed)   011 (routed)
================== ============== ==============
setup, SS          -435.9 ps      +6.8 ps
hold, FF           -4.6 ps        +7.2 ps
failing ends       yes            0
================== ============== ==============
