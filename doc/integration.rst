.. ===========================================================================
.. integration.rst    Notes for integrating Heartsease-BIN in the GPU
.. ===========================================================================

==================================
Heartsease-BIN integration notes
==================================

Heartsease-BIN is delivered as the hardened block ``bin_top``, which
contains eight placed copies of the hardened tile ``bin_tile``. A GPU
carries two units, one for each geometry front end, and each is integrated
as below.

1 Views
=======

The views to be delivered are listed in the table below. Every
view of the top already contains the tiles.

=================== ======================================================
View                Contents
=================== ======================================================
GDS                 ``bin_top`` with the tiles and SRAM abstracts merged
LEF                 abstract of ``bin_top`` (pins, obstructions, M8/M9 grid)
Liberty             timing models at SS and FF, one corner a file
netlist             the final Verilog netlist of each level
SPEF                parasitics of each level
SDC                 the constraints of each mode
=================== ======================================================

``make handoff`` writes these views of both levels. The Liberty views are
written one corner a session from the routed database and its extraction,
with no driving cell on the clock ports. The SDC computes its port delays
from the mean clock arrival at the registers with a helper of the sign-off
command (``at_mean_arrival``), which an integrator's timing run must read
as well or replace by fixed values.

The SRAMs are the kit's abstract macros with typical-only timing, so every
timing and power figure that involves them is an estimate.

2 Placement
===========

The block is an L that wraps around the primitive setup unit, which must
stand in the notch. The primitive stream pins lie on the notch's south
edge on M5, the AXI4 pins on the north edge of the long arm, to be placed
next to the L2 router, and the scan pins on the south edge of the short
arm. The block routes signals on M1 to M7. M8 and M9 carry its power mesh,
and the chip's bumps land on that mesh at a 50 um pitch, VDD and VSS in a
checkerboard.

3 Clocks and resets
===================

``core_clk`` (1.06 GHz) and ``axi_clk`` (1.2 GHz) are asynchronous and may
come from unrelated sources. Both reset inputs are asynchronous and are
synchronized inside. ``axi_rst_n`` must be the reset of the L2 router's
AXI interface as well, because a fabric reset abandons outstanding
transactions on both sides. A core reset alone may be applied at any time.
The setup unit must send configuration and a start packet after any reset,
because the unit discards primitive and end packets outside a pass.

4 Test
======

``scan_mode`` selects the test modes and bypasses the reset
synchronizers, so the reset ports then control the logic directly.
``scan_en`` selects shift. The 72 chains are at most 1,500 flops each and
shift at 100 MHz. Chains 0 to 63 run through the tiles, 8t to 8t+7 through
tile t. Chains 64 to 67 hold the top's ``core_clk`` flops and chains 68 to
71 its ``axi_clk`` flops.

5 Power
=======

The static drop inside the block is signed off at 2.4% of the supply at
the power-virus power, which is 3% at 1.25 times that power. Of this, 1.8%
is spent from the bumps to the tiles' pins and 0.6% inside a tile. The
per-rail IR maps of the power-virus run are in the sign-off record of
both levels (run 010). The top was signed off at 1.47% and the tile at
0.31%.
