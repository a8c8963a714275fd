.. ===========================================================================
.. integration.rst    Notes for integrating Heartsease-BIN in the GPU
.. ===========================================================================

==================================
Heartsease-BIN integration notes
==================================

Heartsease-BIN is delivered as the hardened block ``bin_top``, which
contains eight placed copies of the hardened tile ``bin_tile``. A GPU
carries two units, one for each geometry front end, and each is integrated
as below. The ports, packets and L2 formats are given in the
Heartsease-BIN interface document, and the design in the Heartsease-BIN
specification.

Every figure below names the run or the check that made it. The last
whole sign-off of both levels is run 029, which also timed them flat. The
tables marked as generated are written from the build results by ``make
integration-tables``, so that they follow the layout.

1 Views
=======

The views to be delivered are listed in the table below. Every view of the
top already contains the tiles.

=================== ======================================================
View                Contents
=================== ======================================================
GDS                 ``bin_top`` with the tiles and SRAM abstracts merged
LEF                 abstract of ``bin_top`` (pins, obstructions, M8/M9 grid)
Liberty             timing models at SS, TT and FF, one corner a file
netlist             the final Verilog netlist of each level
SPEF                parasitics of each level
SDC                 the constraints of every mode, with fixed clock references
=================== ======================================================

``make handoff`` writes these views of both levels. The Liberty views are
written one corner a session from the final database and the sign-off's
extraction of its wires, with no driving cell on the clock ports, so their
arcs hold the block's own clock tree. The layout tool's own extraction is
not used for them, because it put the tile's input hold constraints up to
5.8 ps short of the sign-off's.

The SRAMs are the kit's abstract macros with typical-only timing, so every
timing and power figure that involves them is an estimate.

2 Outline and pins
==================

2.1 Outline
-----------

The block is an L that wraps around the primitive setup unit, which must
stand in the notch. The corners of the outline, in block coordinates with
the origin at the south-west corner, are listed below, counter-clockwise.

====== ============== ============ =======================================
Corner x (um)         y (um)       Position
====== ============== ============ =======================================
1      0              0            south-west, origin
2      283.392        0            south-east, end of the hub
3      283.392        70.2         north-east corner of the hub
4      214.704        70.2         inner corner, south-west of the notch
5      214.704        524.88       north-east corner of the long arm
6      0              524.88       north-west
====== ============== ============ =======================================

The bounding box is 283.392 x 524.88 um (148,746.8 um2). The notch spans
x = 214.704 to 283.392 um and y = 70.2 to 524.88 um (68.688 x 454.68 um),
so the L itself covers 117,515.7 um2. The long arm holds the eight tiles in
two columns of four, and the hub along the south edge holds the ten SRAMs,
the input, the distributor and the drainer (Heartsease-BIN specification,
section 6.1).

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and
nothing of the chip may be routed over the L on any layer.

2.2 Notch keep-out
------------------

The primitive stream pins stand on the notch's south edge, 0.096 um inside
it, on M5 tracks 0.144 um apart (section 2.3). The setup unit's cells and
its obstructions on M4 to M6 must stay out of a strip of the notch over
them, x = 214.704 to 254.0 um and y = 70.2 to 72.2 um, so that every wire
can leave its pin straight north on M5 and jog on M4 or M6. The setup
unit's own stream pins should stand on the same M5 tracks, which keeps the
258 wires straight. The router keeps end-of-line spacing from an outline
edge as from an obstruction, and the setup unit's pins on its south edge
need the same 0.096 um inset.

``axi_rst_n`` enters on M4 on the notch's west edge, halfway up the arm,
because it resets both the hub and the AXI register slice at the north
end. ``axi_clk`` and ``core_clk`` enter on M4 beside it, 0.96 um above and
below, so that neither tree reaches more than about 440 um. The setup unit
must leave a strip 2 um wide along the west edge of the notch in front of
these three pins, and a way from there to the chip's clock and reset
sources.

2.3 Pins
--------

The pins of ``bin_top`` by edge are listed in the generated table below.
Edges are named by the side that they face, and a bus takes one row, with
the position of its lowest bit first and the mean pitch along the edge.
Every signal pin is 0.024 um wide and 0.096 um deep.

.. include:: generated/bin_top_pins.rst

The AXI4 pins face the L2 router on the north edge of the long arm, with
the handshake pins at its east end, nearest the register slice's reset.
``core_rst_n`` and the scan pins stand on the hub's south edge. Both
clocks enter beside ``axi_rst_n`` on the long arm's inner edge, facing the
notch, in the middle channel (section 2.2).

3 Power
=======

3.1 Grid
--------

The grid layers of both levels are listed below. The chip's bumps land on
the M9 straps.

======= ========= ================ ========== ====================================
Level   Layer     Width (um)       Pitch (um) Role
======= ========= ================ ========== ====================================
top     M9        2.0              6.25       mesh under the bumps, north-south
top     M8        2.0              6.0        mesh, east-west
top     M7        0.544            13.284     over the whole L, down to the tiles'
                                              M6 pins (eight straps a tile column)
top     M6        0.288            5.4        hub, channels and strip
top     M5        0.120            5.4        hub, channels and strip, and a pair
                                              at each row end beside an SRAM
top     M1, M2    0.018            cell rows  rails
tile    M6        0.288            5.4        pins, fed where the top's M7 straps
                                              cross them, a second set over the
                                              evaluators
tile    M5        0.120            5.4        straps, north-south
tile    M1, M2    0.018            cell rows  rails
======= ========= ================ ========== ====================================

3.2 Bumps
---------

Bumps stand on a 50 um grid over the whole L, VDD and VSS in a
checkerboard, each with a 16 um landing pad on M9. The bump map in block
coordinates is given in the generated table below, with north at the top.
Each entry is the net of the bump centred at that point.

.. include:: generated/bin_top_bumps.rst

A 16 um pad centred on a VDD site covers three VDD straps of M9, and one on
a VSS site covers two VSS straps. The chip's bump grid must match this
origin and phase, or the block's drop figures do not hold.

3.3 IR drop
-----------

The static drop limit is 3% of the supply on each rail at 1.25 times the
power-virus power, which is 2.4% at the power-virus power itself
(Heartsease-BIN specification, section 6.2). The shares of the two levels
and the drops of run 029 at the 0.7 V typical supply are given below.

=============================== ============= ============ ===================
Share                           Limit         Run 029      Worst spot
=============================== ============= ============ ===================
inside a tile, from the top's   0.6%          0.24% VDD,   tile clock buffers
M7 straps to its cells          (4.2 mV)      0.22% VSS    (1.70 mV)
top, from the bumps to the      1.8%          1.40% VSS,   pins of pointer
tiles' pins and its own cells   (12.6 mV)     1.31% VDD    SRAM 1 (VSS,
                                                           9.83 mV) and of
                                                           write buffer 0
                                                           (VDD, 9.20 mV)
block, both shares added        2.4%          1.64%
the same at 1.25 times power    3.0%          2.05%
=============================== ============= ============ ===================

The analysis takes every bump pad as an ideal source, so the drop of the
chip's package and bumps comes on top of these figures. The figures rest
on the SRAMs' estimated 5 mW each. The per-rail IR maps of the power-virus
run, with their hot spots, are delivered in each level's ``ir/`` folder of
the hand-off. Run 020 explains the spots beside the SRAMs, cleared for
release 1.1 by M5 straps at the ends of the rows beside each SRAM.

3.4 Power by workload
---------------------

Power was analysed at the typical corner (TT, 0.7 V, 25 C) over the
power-virus window of the testbench, in which every tile evaluates and
encodes at full rate. The power of each part is given in the generated
table below. Figures that rest on the SRAMs' abstract views are estimates.

.. include:: generated/bin_top_power.rst

The workloads are summed up below. The sustained and mixed workloads were
analysed for one tile only, and idle power is taken as the leakage alone,
with the clocks stopped.

=================== =========== ========= ==============================
Workload            Power (mW)  Run       Note
=================== =========== ========= ==============================
power virus         127.8       029       estimate (SRAMs)
power virus, tile   6.59        029       one tile
sustained, tile     7.61        014       one tile, raw-bin pass, before
                                          the clock gates of release 1.3
mixed, tile         2.79        029       one tile, whole run
idle, leakage only  1.79        029       estimate (SRAM leakage)
=================== =========== ========= ==============================

4 Clocks
========

``core_clk`` (1.06 GHz) and ``axi_clk`` (1.2 GHz) are asynchronous and may
come from unrelated sources. Each has a tree of its own inside the block,
which also drives the tiles' clock pins. The chip's tree sees each clock
port as one sink whose insertion is the mean arrival at the block's
registers, given in the generated table below for the functional mode. The
port registers are the flops that capture an input or launch an output, and
their offset is taken from the same mean.

.. include:: generated/bin_top_clocks.rst

To balance the chip's tree, the clock at each port must be advanced by the
mean arrival of its corner, so that the block's registers see the clock at
the same time as the registers outside that talk to them. The port budgets
of section 5 count from this mean, so any error in the balance is taken
from the logic outside. The mean leaves out the tiles, whose own tree
sits behind their clock pins. Flat timing counts the tiles' registers
into the mean as well, and at FF reads it 7 ps earlier than the top's own,
so the top repairs the primitive stream's inputs with 10 ps of hold in
hand (run 020). Since run 027, flat timing of the routed levels takes
each port's reference register from the top's sign-off instead, so both
judge the ports by one budget, and in run 029 it found at least +25.0 ps
of setup at SS and +11.1 ps of hold at FF at every end.

5 Port budgets and constraints
==============================

The budgets of the logic outside the block, by interface and mode, are
given below. An input budget is the time after the clock edge at which the
data may arrive at the pin, and an output budget the time before the next
edge at which the outside needs it. Every minimum delay is 0, so an input
may change as soon as the clock edge has reached the block's registers,
and an output changes no earlier than that edge.

================== ========== ============== ============== ==============
Ports              Clock      func           capture        shift
================== ========== ============== ============== ==============
``prim_*``         core_clk   377.4 ps (40%) 377.4 ps (40%) 4,000 ps (40%)
``m_axi_*``        axi_clk    458.3 ps (55%) 458.3 ps (55%) 5,500 ps (55%)
``scan_in``,       core_clk   not timed      not timed      4,000 ps (40%)
``scan_out`` 0-67
``scan_in``,       axi_clk    not timed      not timed      4,000 ps (40%)
``scan_out`` 68-71
``scan_en``,       both       constant 0, 0  constant 0, 1  constant 1, 1
``scan_mode``
``core_rst_n``,    none       833.3 ps to    held high      held high
``axi_rst_n``                 the first flop
================== ========== ============== ============== ==============

The inputs are driven by ``BUFx2_ASAP7_75t_R`` in the constraints, the
clock ports by ``BUFx4_ASAP7_75t_R``, and the outputs load 5 fF, the AXI
outputs 10 fF. Inside the block the AXI port keeps about 330 ps of its
833.3 ps for clock-to-output, logic and wire (Heartsease-BIN
specification, section 5.3).

The block's own constraints fix the reference of every budget at the mean
clock arrival at the block's registers. They do so through a helper of the
sign-off command (``at_mean_arrival``), which takes as reference pin the
register clock pin whose arrival lies nearest the mean at every corner.
The hand-off SDC does not need the helper. It is written for each mode and
corner, and gives every port delay against the clock pin of the register
that the sign-off chose at that corner in the routed design. Its times are
in ps and its capacitances in fF, set by ``set_units``.

6 Resets
========

6.1 Sequencing
--------------

Both reset inputs are asynchronous and active low. Each passes a two-flop
synchronizer in every domain that it reaches, so both its assertion and its
release take effect on a clock edge of that domain. ``axi_rst_n`` must be
the reset of the L2 router's AXI interface as well, because a fabric reset
abandons outstanding transactions on both sides. A core reset alone may be
applied at any time. Each reset must be held low for at least two cycles
of every clock that it reaches, or a synchronizer may miss it. The
testbench holds each for 16 core cycles, and ``make bench-reset-defects``
also holds each for exactly two core cycles, and asserts one in the last
cycles of a recovery.

The timing of the ports through each reset is given below, in rising edges
of the port's clock counted from the change of the reset input. It was
measured on the RTL at the nominal frequencies by ``make reset-timing``,
with the reset changing 0.3 ns after a clock edge. The testbench fails if
a port is still high after the second edge of an assertion.

======================= ============================= ======================= ====================
Reset                   Port                          Assertion               Release
======================= ============================= ======================= ====================
``core_rst_n`` alone    ``prim_ready``                high at edges 1 and 2,  first packet taken at
                                                      low from edge 3         core edge 133, in
                                                                              mid-traffic
``core_rst_n`` alone    ``m_axi_*``                   keep running            --
``axi_rst_n`` alone     ``m_axi_awvalid``,            low from the assertion  --
                        ``m_axi_wvalid``
``axi_rst_n`` alone     ``m_axi_bready``              high at edges 1 and 2,  high from axi edge 4
                                                      low from edge 3
``axi_rst_n`` alone     ``prim_ready``                high at edges 1 and 2,  first packet taken at
                                                      low from edge 3         core edge 128
both                    ``prim_ready``                as above                first packet taken at
                                                                              core edge 127
both                    ``m_axi_bready``              as above                high from axi edge 4
======================= ============================= ======================= ====================

A packet offered while ``prim_ready`` is still high at edges 1 and 2 is
taken and then lost with the rest of the core side's state. Most of the
wait after a release is the clearing of the 128 pointer SRAM words, one a
fabric cycle, and the rest is the pointer-clear handshake through its
synchronizers (Heartsease-BIN specification, section 4.3), so the wait
scales with the ``axi_clk`` period. After a core reset in mid-traffic the
fabric side first completes the bursts that it has issued, so the wait
depends on the traffic. ``m_axi_awvalid`` and ``m_axi_wvalid`` rise only
when a pass produces records, after a start packet.

6.2 Ports during a reset of one domain
--------------------------------------

What each port does while one reset alone is asserted is given below.

=================== ===================================== =====================================
Port                ``core_rst_n`` low                    ``axi_rst_n`` low
=================== ===================================== =====================================
``prim_ready``      low                                   low (the core side is reset through
                                                          a synchronizer)
``m_axi_aw*``,      bursts whose address or data it has   ``m_axi_awvalid`` and ``m_axi_wvalid``
``m_axi_w*``        issued are completed, and no new      low, every transaction abandoned
                    segment starts
``m_axi_bready``    high, responses are collected         low
=================== ===================================== =====================================

Either reset ends the current pass, which then writes no pointer table and
no done word. After any reset the setup unit must send the configuration
and a start packet again, because the unit discards primitive and end
packets outside a pass and configuration returns to its reset values
(Heartsease-BIN interface, section 2). In the test modes ``scan_mode``
bypasses every synchronizer, and the reset inputs then reach the logic
directly.

7 AXI use
=========

The write master's use of AXI4 is given below (Heartsease-BIN interface,
section 6.4).

======================= ==================================================
Item                    Use
======================= ==================================================
burst                   INCR (``awburst`` 1), one beat (``awlen`` 0),
                        ``wlast`` always high
beat                    32 bytes (``awsize`` 5), aligned, never across a
                        512-byte chunk
strobes                 whole 8-byte words only
ID                      0 on every write, ``m_axi_bid`` not read
cache, prot, QoS, lock  0010, 000, 0, 0
responses               ``bresp[1]`` read, an error sets the pass's error
                        flag and is not retried
outstanding             at most 32 bursts issued without a response
write order             a write beat may lead its address
======================= ==================================================

The port can carry one W beat a fabric cycle, 307 Gb/s at 1.2 GHz. The
drainer reaches less than that, because each of its two readers takes one
segment at a time. The rate measured on records of raw rows, with the L2
ready in every cycle, is given below.

=========================== ============ ============ ==========
Figure                      Capacity     Measured     Run
=========================== ============ ============ ==========
W beats a fabric cycle      1            0.421        015
record words a beat         4            2.25         015
W data at 1.2 GHz           307 Gb/s     129 Gb/s     015
record words at 1.2 GHz     307 Gb/s     72.8 Gb/s    015
=========================== ============ ============ ==========

Under a workload of raw rows the tiles produce records faster than this,
so the write buffers fill and the tiles stall (Heartsease-BIN
specification, section 5.2). Other workloads give other rates, and an L2
that withholds ready or delays its responses lowers them.

7.1 Pool usage
--------------

The done word tells how much of its pool a pass used
(Heartsease-BIN interface, section 6.3). Bits [30:19] count the chunks
taken modulo 4,096, and bit 18 is set when no chunk was left at the end of
the pass. The driver computes the chunks used as below, with the pool size
that it sent in the pass's pool packet, taken as 4,096 above that.

=========== =========== ==============================================
Bit 18      Bit 16      Chunks used
=========== =========== ==============================================
0           0           bits [30:19]; the pool was large enough
1           0           the pool size; the pass fitted exactly
1           1           the pool size; records were dropped, so the
                        next pool must be larger by an amount that the
                        done word does not give
=========== =========== ==============================================

Bit 18 is needed to tell a pool of 4,096 chunks used up from a pass that
took no chunk, since both read 0 in bits [30:19]. Where bit 18 is set,
bits [30:19] equal the pool size modulo 4,096, which a driver may check.
Each chunk is 512 bytes.

8 Test
======

Full scan covers both levels. The scan controls in each mode are given
below. The tester holds both reset inputs high while it shifts and during
at-speed capture, and tests the reset logic behind the bypass with
patterns at the shift clock.

========== ============= =========== ================= =====================
Mode       ``scan_mode`` ``scan_en`` Clocks            Resets
========== ============= =========== ================= =====================
func       0             0           943.4, 833.3 ps   through synchronizers
shift      1             1           10 ns on both     held high
capture    1             0           943.4, 833.3 ps   held high
========== ============= =========== ================= =====================

The 72 chains shift at 100 MHz. A chain never mixes ``core_clk`` and
``axi_clk`` flops, so no lockup latch is needed, and every chain runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 8t to 8t+7 run through tile t
only. The chains of the routed netlists are given in the generated table
below, in which an inverted chain shows its input complemented at its
output.

.. include:: generated/bin_top_scan.rst

A load takes as many shift cycles as the longest chain holds, 10 ns each.
A random stream was shifted through all 72 chains of the routed top with
the routed tiles in simulation (``make integration-scan-shift``), and every
chain returned it with the length and polarity above. Clock gates take
``scan_en`` on their test enable.

9 Spare cells
=============

Both levels carry clusters of spare cells for a metal-only ECO
(Heartsease-BIN specification, section 6.5). Every cluster holds the same
22 LVT cells, among them two spare scan flops and its own tie cells. The
inputs are tied and the outputs open, the combinational spares and ties
are dont_touch, and the spare flops are clocked and stand on no scan
chain, so they load the clock trees as ordinary sinks and add no shift
cycle. An ECO moves a spare's input from its tie to the new signal in
metal, and needs neither a new cell nor a new placement. The tile's mix
and clusters are given in the generated tables below.

.. include:: generated/bin_tile_spares.rst

The top's clusters are given below. The location of a
cluster is the mean of its cells' centres in the routed layout, in um from
the top's origin.

.. include:: generated/bin_top_spares.rst

10 Not checked
==============

The checks below were not run, or ran only in part.

=================================== ============================================
Item                                State
=================================== ============================================
antenna rules                       the kit has none, so no antenna check ran
device LVS                          the kit has no deck, so the sign-off traced
                                    the metal to the cells' pins and extracted
                                    no device
DRC                                 the kit's deck ran on sampled windows, 308
                                    of the top's 1,537 and 36 of the tile's 121
                                    (run 029)
SRAM views                          abstracts with typical-only timing and no
                                    layout, whose timing is derated by 10% and
                                    whose power (5 mW each) is an estimate
LEF obstructions                    the abstract obstructs every layer over the
                                    whole L, and leaves the notch free
sustained and idle power            analysed for one tile only (run 014), and
                                    idle is taken as leakage
reset timing                        measured on the RTL at the nominal
                                    frequencies, not on the routed netlist
drain rate                          measured on raw rows with an L2 that is
                                    always ready (run 015), not on full bins
                                    or a slow L2
=================================== ============================================
