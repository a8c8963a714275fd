.. ===========================================================================
.. 020_spares_drop_hold.rst    Spare cells, the hub's drop and flat hold
.. ===========================================================================

==================================================
020 Spare cells, the hub's drop and hold when flat
==================================================

Both levels received spare cells for a metal-only ECO, and three margins
that a late fix would eat were restored: the top's drop at the hub, the
hold of the primitive input register in flat timing, and the top's setup
and hold at sign-off, which the spares' placement had thinned. The RTL is
unchanged. The runs below were made in trial folders, from the release
1.0 layout (run 018) to the settings that run 021 signed off.

1 Spare cells
=============

The spares are inserted after global placement and scan stitching by
``flow/scripts/spare_cells.tcl``, in clusters of 22 LVT cells at k-means
centres of each unit's placed cells, and at the top also in every area
that the units' clusters miss (specification, section 6.5). The spare
check reads each routed database. On the first clean trial it failed on
one such area, and the insertion was corrected.

.. code-block:: text

   spare_check: FAIL area strip_west holds no cluster

The slice's cluster had been counted for the strip's west half with its
target 0.4 um inside it, and legalization took it across the line. A
cluster now counts for an area only 4 um inside it, and the check then
passed on both levels.

.. code-block:: text

   spare_check: PASS, 19 clusters of 22 cells in bin_tile, 418 spares of which 38 flops
   spare_check: PASS, 30 clusters of 22 cells in bin_top, 660 spares of which 60 flops

The scan chain, floorplan and unit-power scripts take the spare flops as
standing off the chains. Every group of the sign-off passed with the
spares in, on both levels.

2 The hub's drop
================

The top's worst VSS drop of run 018, 12.38 mV, lay at a buffer between
write buffers 4 and 5. The 35 x 30 um window around it held 1.62 mW: 27
clock buffers (0.45 mW), the two drainer readers (0.30 and 0.26 mW),
write buffer 5 (0.17 mW) and the lists (0.13 mW). Across that row, though,
the drop rose by 4 mV within the last 10 um before the SRAM of write
buffer 5, far more than the window's power explains.

The cause lay in the grid. Rows stop 1.62 um short of each SRAM, and the
grid makes no via inside an SRAM's placement halo, so the rails beside an
SRAM ran up to 5 um past their last via to M5. The worst cells of both
rails sat on such dead ends, beside the pins of write buffers 5 and 3.
``flow/top/pdn.tcl`` now adds a pair of M5 straps just outside the halo at
each row end in the hub that lies more than 1 um past the last via. Nine
such pairs were added. The hot spots before and after are given below,
read from the sign-off's drop tables (1.5% is the goal, 1.8% the share).

============================== ================= ================= =================
Hot spot                       Run 018           Trial, 30/40 ps   Run 021
============================== ================= ================= =================
VSS, beside write buffer 5     12.38 mV, 1.769%  8.00 mV, 1.142%   8.21 mV, 1.173%
VDD, beside write buffer 3     9.71 mV, 1.387%   9.33 mV, 1.333%   9.51 mV, 1.359%
worst VSS of the rail          the same          9.93 mV, 1.418%   10.03 mV, 1.433%
                                                 (pointer SRAM 1)
worst VDD of the rail          the same          9.47 mV, 1.354%   9.63 mV, 1.375%
                                                 (write buffer 0)
============================== ================= ================= =================

A spot is the worst drop within 3 um of run 018's point. The VSS spot
beside write buffer 5 was cleared. The VDD spot beside write buffer 3 fell
by less, because the cells there, the buffer's own logic and ``axi_clk``
buffers, draw more current than the new straps remove, and it stays the
weakest place of the VDD rail after the SRAMs' own pins.

The first clean trial with spares read 10.40 mV there and 1.507% as the
worst of the VDD rail, at an ``axi_clk`` buffer at the foot of the same
column, above the goal. Its placement differs from the later trials'
through the repair margins of section 4.

3 Hold of the primitive input register
======================================

Flat timing of the routed levels read +3.6 ps of hold at the primitive
input register, where the top's sign-off read +12.0 ps. The port budgets
count from the mean clock arrival at the registers. The top's sign-off
sees only its own 4,791 registers, since the tiles are timing models
there, while flat timing also counts the tiles' 89,448. Measured in the
flat session at FF, the mean of the top's own registers was 245.9 ps, that
of the tiles' 238.5 ps and that of all 238.9 ps, so the primitive inputs
counted 7 ps earlier when flat.

``flow/top/clock_tree_post.tcl`` now repairs the primitive inputs against
a minimum delay 10 ps under the SDC's, and the SDC's budgets are as they
were. In the next trial the primitive input register no longer stood among
the five worst hold ends, and flat hold came to +9.6 ps on a scan link
inside the top, which section 4 treats.

4 Repair and sign-off disagree
==============================

The top's hold and setup at sign-off fell below the repair's own figures
after routing. Two causes were found.

- The layout tool's extraction read the cuts as free, because the
  technology LEF gives them no resistance, while the sign-off's extraction
  gives them the platform's via values. A scan link that the repair read
  at +23.0 ps read +7.6 ps with the sign-off's SPEF, all of it in the
  capture clock. Both levels' ``set_rc.tcl`` now give the cuts those
  values.
- With the cuts equal, the total resistance of a clock net agreed within
  1%, but the two extractions spread it differently. The sign-off's SPEF
  put 1,321 ohm of ``clknet_10_1__f_core_clk`` in one resistor, the layout
  tool's no more than 49 ohm in any, and the leaf buffer behind it took
  62.7 ps against 53.6 ps. The post-route repair of the top therefore aims
  at wider margins.

The trials below show the top's figures at sign-off against the repair's
margins. Setup is at SS and hold at FF, the worst of the three modes.

=========================== ========== ========== ===========
Repair margins, hold/setup  Setup      Hold       Flat hold
=========================== ========== ========== ===========
14/25 ps, no spares [1]_    +49.8 ps   +9.6 ps    +9.6 ps
18/25 ps, no spares [1]_    +36.6 ps   +7.6 ps    +7.6 ps
14/25 ps, spares, clean     +9.0 ps    +6.9 ps    +6.9 ps
26/55 ps, spares            +52.1 ps   +9.5 ps    +9.5 ps
30/40 ps, spares            +28.3 ps   +10.6 ps   +10.6 ps
=========================== ========== ========== ===========

.. [1] Before the cuts were given their resistance.

The repair did not reach its own hold margin in any of them. In the last
it stopped at +10.8 ps in its own figures, with 995 cells that brought the
worst end no nearer, so the +10.6 ps at sign-off has little to spare. The
tile kept its margins, and its sign-off read +24.4 ps of setup and +11.4 ps
of hold with the spares in.

5 Not checked
=============

The trials without spares and the margin trials ran the top's sign-off
for parasitics, slack, power and drop only. Only the clean trial and run
021 ran every group and the project's own checks.
