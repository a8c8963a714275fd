.. ===========================================================================
.. specification.rst    Heartsease-BIN design specification
.. ===========================================================================

================================
Heartsease-BIN specification
================================

Heartsease-BIN is the coverage-mask binning unit of a tile-based mobile GPU.
It takes set-up primitives from the primitive setup unit, finds for each
bin of the screen which samples every primitive covers, and writes per-bin
coverage lists to L2. A GPU carries two of these units, one for each
geometry front end. The unit is built in ASAP7 as two hardened levels:
``bin_tile``, the rasterizer tile, hardened once and placed eight times,
and ``bin_top``, which holds the tiles, the distributor, ten SRAMs and a
256-bit AXI4 write master. Ports, packet and record formats, L2 formats and
the outcome of every reset are given in the Heartsease-BIN interface
document.

1 Operation
===========

1.1 Data flow
-------------

A packet enters on ``prim_*`` (256 bits, valid and ready) and is registered
and decoded by ``bin_input``, which also keeps track of passes. Bin
``(bx, by)`` belongs to tile ``(bx mod 4) + 4·(by mod 2)``, so a large
primitive spreads its bins evenly over the tiles. The distributor sends a
primitive only to the tiles that own a bin of its range and every other
kept packet to all eight tiles, under per-tile credits. Its hub register
loads only with a kept packet and each tile's arm register only with a
packet for that tile, so the bus of a tile that is sent nothing holds
still.

Each tile walks the bins of a primitive that it owns and, inside each bin,
the blocks of 8 samples by ``EVALUATORS``/8 rows. The evaluators test all
three edges for every sample of a block in one cycle, and the coverage is
written into the filling half of a double-buffered 512-bit mask. The other
half is encoded one row a cycle, and the packer writes one segment for each
primitive and bin onto the 64-bit record stream: a header, the payload and
a trailer marked by ``rec_last``.

At the top each record stream fills its own write buffer, a 128 x 64
two-clock SRAM written on ``core_clk`` and read on ``axi_clk``, beside a
16-entry FIFO of segment lengths. The drainer takes complete segments from
the eight lanes, merges each trailer into its header, drops segments whose
rows are all empty, and appends the rest to their bins' lists in L2. Two
128 x 64 pointer SRAMs hold each bin's head chunk and tail word. At the end
of a pass the drainer writes the pointer table and then the done word.

1.2 Passes and configuration
----------------------------

A pass runs from a start packet to an end packet. Grid and sample-pattern
packets are held in every tile and apply to later primitives. Pool and table
packets, and the start and end of a pass, concern the fabric side. Each tile
turns such a packet into a one-word marker segment behind its earlier
segments, and the drainer acts on a marker only when all eight lanes have
reached it. A marker therefore never overtakes a record of an earlier
packet, and the table of a pass always follows its records in L2. Pool and
table settings are staged and become the pass's own at the next start.

1.3 Evaluator count
-------------------

``EVALUATORS`` sets the number of samples a tile tests in a cycle. It is
16, 32 or 48, and blocks are 8 samples wide and 2, 4 or 6 rows tall, so a
fully covered bin takes 32, 16 or 12 cycles. At 48 the last block row of a
bin is partly outside it, and the encoder takes two rows a cycle. The
sample offset of the pattern is defined by the sample's position in the
bin, so coverage does not depend on the evaluator count. The delivered
tile has ``EVALUATORS`` = 32.

2 Units
=======

Every unit is a module of its own. The units of each level are listed
below.

======== ==================== ==========================================================
Level    Unit                 Contents
======== ==================== ==========================================================
tile     ``tile_input``       input register, 6-entry packet FIFO, credit return,
                              grid and pattern registers
tile     ``tile_setup``       bin-range clamp, first owned bin, per-sample edge offsets
tile     ``tile_stepper``     bin and block walk, edge values at block origins
tile     ``tile_evaluators``  ``EVALUATORS`` samples, three sign tests each
tile     ``tile_mask``        two 512-bit banks, a clock gate for each
tile     ``tile_encoder``     row classifier and run finder
tile     ``tile_packer``      segment assembly, header register, output register
top      ``bin_input``        port register, packet decode, pass control
top      ``bin_distributor``  tile selection, per-tile credits, stage in the long arm
top      ``bin_return``       record stream and credit pipelines
top      ``bin_wbuf``         write and read pointers, segment-length FIFO, Gray
                              synchronizers, one for each tile
top      ``bin_drainer``      lane selection, record assembly, AXI4 write master
top      ``bin_lists``        pointer SRAM read-modify-write, chunk allocator, table
top      ``bin_resets``       reset synchronizers and the pointer-clear handshake
======== ==================== ==========================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``bin_wbuf_ram``, ``bin_ptr_ram``, ``cell_clock_gate`` and ``cell_sync``.

The units were sized before the RTL was written, for ``EVALUATORS`` at 32.
The top's estimates are given below against its synthesis, as the record
Top synthesis by unit (run 013) splits it. Cells are the top's own
standard cells, without the tiles and SRAMs, and each synchronizer counts
with the unit that holds it.

=============================== ========== ========== ==========
Unit                            Estimate   Synthesis  Flops
=============================== ========== ========== ==========
``bin_input``                   1,500      534        259
``bin_distributor``             2,200      4,773      2,346
``bin_return``                  2,000      2,145      1,064
``bin_wbuf``, eight             2,400      10,812     3,232
``bin_drainer``                 3,900      9,405      2,467
``bin_lists``                   1,500      2,071      491
``bin_resets`` and crossings    500        104        29
port ties and copies            --         73         0
total                           14,000     29,917     9,888
=============================== ========== ========== ==========

The top is sized at 29,917 cells in place of 14,000. Every used flop
output takes an inverter, because ``DFFHQx4``, the kit's only flop with a
true output, has no scan twin and is not used. The top's 9,888 flops and
8,072 such inverters make 60% of its cells. The floorplan added registers
that the estimate did not hold: an arm register under each tile's pins
(2,048 flops), and a skid and a main register for the AXI beats in the
middle channel and again beside the port (1,180 flops). Each write buffer
also holds its read data, a two-entry queue and its 16 segment lengths in
flops. With the tile at 28,060 cells (Tile synthesis and sizing, run 003),
all levels hold 8 x 28,060 + 29,917 = 254,397 cells, against the 214,000
estimated (8 x 25,000 + 14,000).

3 Memories
==========

The ten SRAMs are the kit's abstract macros, whose timing exists at the
typical corner only. Every figure that rests on them is an estimate. The
instances are listed below.

====================================== ====================== ==================================== ============================
Instance                               Macro                  Clocks                               Use
====================================== ====================== ==================================== ============================
``u_wbuf0/u_ram`` to ``u_wbuf7/u_ram`` ``fakeregfile_128x64`` write ``core_clk``, read ``axi_clk`` write buffer of one tile
``u_drainer/u_lists/u_ptr0``           ``fakeram7_128x64``    ``axi_clk``                          pointers of bins with even x
``u_drainer/u_lists/u_ptr1``           ``fakeram7_128x64``    ``axi_clk``                          pointers of bins with odd x
====================================== ====================== ==================================== ============================

Read data leaves a macro 218 ps after its clock at the typical corner, and
the 10% derate of a typical-only view makes that 240 ps, so every read is
registered before any further logic. The macros have all their pins on the
west edge (M4) and need about 50 ps of hold at every corner. ``wmask_in``
is tied high, because records are written as whole words.

A pointer word holds two bins, and the macro has no write mask, so an
update is a read, a merge and a write of the whole word. A second update of
the same word waits until the first is written, which costs three cycles an
update. Bins with even x use ``u_ptr0`` and odd x ``u_ptr1``, and the word
address is ``{by, bx[4:2]}``.

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

The design has two asynchronous clocks. ``core_clk`` runs at 1.06 GHz
(943.4 ps) and clocks the tiles, the distributor and the write side of the
buffers. ``axi_clk`` runs at 1.2 GHz (833.3 ps) and clocks the drainer, the
pointer SRAMs and the AXI port. The SDC defines three modes, given below,
with the same clock names in each.

========== ============= =========== ======================================
Mode       ``scan_mode`` ``scan_en`` Clock periods
========== ============= =========== ======================================
func       0             0           943.4 ps and 833.3 ps
shift      1             1           10 ns on both
capture    1             0           943.4 ps and 833.3 ps (at-speed)
========== ============= =========== ======================================

Uncertainty is 28 ps on ``core_clk`` and 30 ps on ``axi_clk`` for setup and
8 ps for hold. Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip
variation, and hold also at FF.

4.2 Crossings
-------------

Every crossing is one of the schemes below. Each is bounded by a
set_max_delay of one fabric period (833.3 ps), as are both reset inputs.

================================ ====================================================
Crossing                         Scheme
================================ ====================================================
write-buffer pointers            Gray code through a two-flop synchronizer
segment-length pointers          Gray code through a two-flop synchronizer
buffer words and lengths         qualified, read only after the synchronized
                                 pointer has published them
fabric-side configuration        in band, as marker segments in the buffers
reset inputs                     two-flop synchronizer in each domain
fabric reset into the core side  two-flop synchronizer
pointer-clear handshake          request and acknowledge, each through a two-flop
                                 synchronizer
================================ ====================================================

4.3 Resets
----------

``core_rst_n`` and ``axi_rst_n`` each pass a two-flop synchronizer in their
own domain, which synchronizes assertion and release. Every other flop
resets synchronously from it, because no ASAP7 scan flop has an
asynchronous reset and a synchronous assertion keeps the reset off every D
pin's setup window. In the shift and capture modes ``scan_mode`` bypasses
the synchronizers, so the reset ports control the logic directly. Each
bypass is a kept AO22 cell, so that with ``scan_mode`` low the reset ports
reach only the synchronizers and the two gates that hold ``m_axi_awvalid``
and ``m_axi_wvalid`` low from the assertion of ``axi_rst_n`` on, as AXI4
requires. The tester holds both resets high while it shifts and during
at-speed capture, and tests the reset logic behind the bypass with
patterns at the shift clock, because the reset ports reach ``prim_ready``
and the AXI handshake outputs without a register. ``prim_ready`` is masked
from the first synchronized cycle of a core reset until the distributed
reset has cleared its register, so a reset of two cycles cannot open it.

The pointer-clear handshake is four-phase. A core reset keeps a pending
request up, and raises a new one only once the acknowledge of the
previous one has fallen, so an old acknowledge is never taken for it. On
the request the fabric side holds its readers, lets one cycle pass so
that its registered idle flag has seen the hold, and waits for idle, so a
segment chosen at the edge where the hold rises is finished first. It
then aborts the lists, clears the pointers and acknowledges. The core side
clears its write pointers, drops the request and raises ``prim_ready``
once the acknowledge has fallen.

``axi_rst_n`` is the AXI interface reset that the unit shares with L2. It
resets the whole unit, the core side through a synchronizer, and every
outstanding transaction is abandoned on both sides. A reset of the core side
alone leaves the buffer pointers and the segment-length entries untouched.
The fabric side stops starting segments, completes every burst whose
address it has issued, collects the responses, clears the read and write
pointers of every buffer together by a two-way handshake, and clears every
pointer SRAM word. ``prim_ready`` rises only after that. Either reset ends
the current pass, which then writes no table and no done word. After a
reset, primitive and end packets are discarded until the next start.

5 Budgets
=========

5.1 Latency
-----------

The latency from a primitive accepted at ``prim_*`` to its first record in
a write buffer, for a primitive inside one block and without contention,
must not exceed 16 core cycles. The plan for the farthest tile is given
below.

============================================== ========
Step                                           Cycles
============================================== ========
port register and decode                       1
distributor register and long-arm stage        2
tile input register and FIFO bypass            1
setup                                          2
walk enters the bin, header formed             1
packer and tile output register                1
long-arm return stage and top register         2
write-buffer write                             1
total                                          11
============================================== ========

5.2 Throughput
--------------

A fully covered bin takes 16 cycles in a tile at 32 evaluators, so eight
tiles sustain one bin every two core cycles. The testbench figure is
normalized to a 16-cycle bin, so that it follows the evaluator count. The
resources on the way are budgeted below.

=========================== ====================================== ==========================
Resource                    Need at one full bin every 2 cycles    Capacity
=========================== ====================================== ==========================
tile walk                   16 cycles a bin                        16 cycles a bin
record stream               2 words a full bin, 10 a raw bin       1 word a cycle
write-buffer read           0.11 words a fabric cycle a tile       1 word a fabric cycle
AXI W beats                 0.44 a fabric cycle (full bins),       1 a fabric cycle
                            1.33 (raw bins)
drainer on raw rows         as AXI W beats                         0.421 beats a fabric cycle
                                                                   (measured, test ``drain``)
drainer on full bins        as AXI W beats                         2,000 cycles a kilobin in
                                                                   every steady window
                                                                   (measured, test
                                                                   ``sustained``)
pointer SRAM                0.44 accesses a fabric cycle each      1 access a cycle
=========================== ====================================== ==========================

The capacity of the AXI port is nominal. The drainer's rate is measured by
the testbench's ``drain`` test, which the sign-off runs as
``test=sustained,drain`` (run 015). It counts the W beats accepted while
every write buffer holds a whole segment that the drainer has not fetched,
with the L2 ready on AW and W in every cycle and each response returned in
the next. The drainer reached 0.421 beats a fabric cycle, one burst a beat
and 2.37 fabric cycles a beat, which is 42% of the port. Each of the two
readers takes 19 cycles for a raw segment and sends it in 4 beats.

The ``sustained`` test takes its figure over lane 0's words 16 to 112,
which the slack of the write buffers can cover. It therefore also measures
the nine 64-word windows of lane 0 from its word 160 to its word 736, after
every lane has written 128 words, normalizes each to the walk time of lane
0's first six bins, and fails if any of them exceeds 2,000 cycles a
kilobin. Run with the simulator and with Verilator, the worst window took
512 core cycles for 256 bins, which is 2,000 cycles a kilobin.

Raw bins need more than the drainer reaches and more than the 307 Gb/s that
the AXI port carries, so under a workload of raw rows the write buffers
fill and the tiles stall. This is expected, and the power-virus window is
taken before it happens.

5.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the block's registers,
so clock insertion delay is not spent from them. The budgets outside the
block are given below.

==================== ========== ===================================
Interface            Clock      Delay outside the block
==================== ========== ===================================
``prim_*``           core_clk   40% of the period, in and out
``m_axi_*``          axi_clk    55% of the period, in and out
``scan_*``           both       40% of the 10 ns shift period
tile ports           core_clk   60% of the period (tile SDC)
==================== ========== ===================================

The AXI port keeps 45% of 833.3 ps, less uncertainty and derate, which is
about 330 ps for clock-to-output, logic and wire. The AXI port flops are
therefore LVT, sit in the register-slice strip beside their pins, and drive
or sample the ports directly.

6 Physical design
=================

6.1 Floorplan
-------------

The outline of ``bin_top`` is an L wrapped around the primitive setup unit,
which sits in the notch. ASAP7 routes M7 vertically and the tiles use M1 to
M6, so M7 is the only top-level layer that crosses a tile. The long arm
therefore runs north and south and carries the tiles in two columns of four,
all in R0 with their pins on the south edge, and every long bus runs on M7
over them. The short arm along the south edge is the hub, with the eight
write-buffer SRAMs in a row at the inner corner, where the record streams
converge, and the distributor, drainer and pointer SRAMs beside them.

The primitive stream enters on the hub's north edge, which is the notch's
south edge, just east of the inner corner, on M5. The AXI4 port sits on the
north edge of the long arm, next to the L2 router, with the AXI register
slice in a strip beside it. The scan ports are on the short arm's outer
(south) edge. Both clocks and ``axi_rst_n`` enter on M4 on the long arm's
inner edge, facing the notch, in the middle channel. From there the
farthest register of either clock is about 440 um away, against 730 um
from the hub's south edge, where the clocks entered until run 017, so the
trees are shorter and less of each path's clock is unshared under the
derate. Channels between tiles are at most 10 um wide, and the
pipeline registers of the packet and record streams sit in them.

6.2 Power
---------

Bumps stand on a 50 um grid over the whole L, with VDD and VSS alternating
in a checkerboard. Each bump's 16 um landing pad on M9 feeds the sign-off
analysis. The top grid is an M8/M9 mesh, with M7 straps over the tiles down
to the tiles' M6 pins. A tile's grid is M1/M2 rails with M5/M6 straps,
and the band of the evaluator array carries a second set of M6 straps.
The evaluators draw about a tenth of the tile's power at the lowest
density of any unit, so that band has the lowest drop. The tile's worst
drop is at leaf clock buffers over the mask banks, whose 32 slot gates
switch every cycle, and beside the packer (Tile power by unit and by
workload, run 014).

The static drop limit is 3% per rail at 1.25 times power-virus power.
Static drop scales with current, so the limit at the measured power is
3% / 1.25 = 2.4%. It is shared as 0.6% inside a tile, fed only where the
top's M7 straps cross its M6 pins, and 1.8% from the bumps to the tile pins
and the top's own cells, because the drops of the two levels add. Each
SRAM is taken at 5 mW (an estimate on an abstract model). The power
analysis reads copies of the SRAM views with the placeholder internal power
removed and timing unchanged, so that each SRAM counts 5 mW plus its stated
leakage.

Rows stop 1.62 um short of every SRAM, and the grid places no via inside
an SRAM's placement halo, so the rails beside an SRAM would end up to 5 um
past their last via to M5, under the SRAM's clock buffer and the logic at
its pins. Those dead ends set the top's worst drop of both rails until
run 020. A pair of M5 straps therefore stands just outside the halo at
each such row end in the hub, and the top's worst drop is held to 1.5% on
each rail, which leaves margin for a late fix.

6.3 Scan
--------

Full scan covers both levels. A chain never mixes ``core_clk`` and
``axi_clk`` flops, so no lockup latch is needed, and no chain begins or
ends on a synchronizer. A tile has eight chains, which run to the top-level
ports 8t to 8t+7 without joining others. The top's own flops form four
``core_clk`` chains (ports 64 to 67) and four ``axi_clk`` chains (ports 68
to 71). Every chain is at most 1,500 flops, which is 15 us of shift at
100 MHz. Clock gates take ``scan_en`` on their test enable.

A tile holds about 11,200 flops at 32 evaluators, because the sample
offsets of the next primitive are prepared beside those of the current one
so that the walk never waits for setup. Four chains would need about 2,800
flops each. Eight chains hold at most 12,000 flops, which leaves about 7%
for growth, and shift in 14 us.

6.4 Outlines
------------

Both outlines are derived from the synthesized netlists, the tile's 58%
starting utilization and the 10 um channel limit. The tile is a square,
because its pins all lie on the south edge and its evaluator array sits in
the middle. The derivation is given in the table below.

=================================== ==================================
Item                                Value
=================================== ==================================
tile cells at synthesis             28,060 (11,181 flops)
tile cell area after the scan swap  6,016.5 um2
core area at 58%                    10,373 um2 (101.844 x 101.790 um)
tile die, 1.08 um margins           104.009 x 104.009 um
row pitch of the tile rows          113.94 um (422 cell rows)
channel between tile rows           9.93 um
column pitch                        106.272 um (eight M7 strap periods)
gap between tile columns            2.26 um
long arm (die)                      214.704 x 454.68 um
hub (die)                           283.392 x 70.2 um
=================================== ==================================

The arm holds the two tile columns with a 2.16 um margin on each side, and
above the top tile row an 8.85 um strip for the AXI register slice. The hub
is 70.2 um tall. Its eight write-buffer SRAMs block M1 to M4 over 33.6 um
of that height, and the hub's east-west wiring runs above them. It reaches
68.7 um past the arm under the notch, where the primitive input registers
stand under their pins and the pointer SRAMs stand between two bump
columns.

6.5 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later ECO can be made
in the metal layers alone. A tile holds 19 clusters of 22 cells, which is
418 cells and 1.5% of its cells at synthesis. The top holds 26 clusters,
which is 572 cells and 1.86% of its own (see below). The spares are
added after global placement and scan stitching, so no spare flop is on a
scan chain, and every later stage of the flow keeps them.

Each cluster holds the cells below, with the tie of each input.

===== ======================= ===== ==================================
Kind  Cell                    Count Inputs
===== ======================= ===== ==================================
inv   ``INVx1_ASAP7_75t_L``   2     low
buf   ``BUFx2_ASAP7_75t_L``   1     low
nand2 ``NAND2x1_ASAP7_75t_L`` 2     high
nor2  ``NOR2x1_ASAP7_75t_L``  2     low
nand3 ``NAND3x1_ASAP7_75t_L`` 1     high
nor3  ``NOR3x1_ASAP7_75t_L``  1     low
and2  ``AND2x2_ASAP7_75t_L``  1     high
or2   ``OR2x2_ASAP7_75t_L``   1     low
aoi21 ``AOI21x1_ASAP7_75t_L`` 1     A1 and A2 high, B low
oai21 ``OAI21x1_ASAP7_75t_L`` 1     B high, A1 and A2 low
aoi22 ``AOI22x1_ASAP7_75t_L`` 1     high
oai22 ``OAI22x1_ASAP7_75t_L`` 1     low
mux   ``AO22x1_ASAP7_75t_L``  1     high
xor   ``XOR2x2_ASAP7_75t_L``  1     low
xnor  ``XNOR2x2_ASAP7_75t_L`` 1     low
flop  ``SDFHx1_ASAP7_75t_L``  2     D, SI and SE low, CLK on its clock
tiehi ``TIEHIx1_ASAP7_75t_L`` 1     --
tielo ``TIELOx1_ASAP7_75t_L`` 1     --
===== ======================= ===== ==================================

The mix follows the fixes that a metal-only ECO makes in this design: an
enable inverted or gated, a term added to a condition, a select changed
and a register bit added. The NAND and NOR gates of two and three inputs,
one AND2, one OR2 and the four AOI and OAI cells cover the conditions, and
a three-input AND or OR is a NAND3 or NOR3 with an inverter. The kit has no
multiplexer cell. A spare select is therefore an AO22x1 with one of the
cluster's inverters on its select, as the design's own test-mode selects
are built, while synthesis builds its selects from AO32x1 with one input
doubled. XOR2 and XNOR2 serve compares and parity, which the evaluators and
counters use, and the buffer drives a longer ECO net. The two flops are the
design's own scan flop. Every cell is LVT, the flavour of the flops and the
clock tree, and none is on a level's dont-use list.

Every input is tied to the cluster's own tie cells, which stand in its
middle, and every spare lies within 10 um of both. An input of an AND is
tied high and any other input low, so that an ECO can use a gate for fewer
inputs than it has and leave the rest on their ties. Outputs are left
open. The combinational spares, the ties and the tie nets are dont_touch,
so repair neither resizes, removes nor buffers them. The spare flops are
not, because the clock tree builder stops at a dont_touch sink. Their CLK
is connected before the tree is built to the root of the clock that most
of the unit's 32 nearest flops use, which in a tile is always
``core_clk``. Where a quarter or more of those flops use the top's other
clock, as in the write buffers, the second spare flop takes that clock.

A unit gets clusters in proportion to its cells, at least one, from 1.5%
of the tile's cells and 1.0% of the top's. They stand at k-means centres
of the unit's cells after global placement, each moved onto the nearest
cell of the unit that lies at least 8 um from every other cluster. In the
tile, a cluster in the evaluator array joins its placement region, since
detailed placement would otherwise move it out. The tile's clusters are
shared among its units as below.

================ ========
Unit             Clusters
================ ========
``u_input``      3
``u_setup``      8
``u_stepper``    1
``u_evaluators`` 4
``u_mask``       1
``u_encoder``    1
``u_packer``     1
================ ========

At the top, the hub, each of the three channels between tile rows, the
AXI slice's strip and the surroundings of every SRAM up to 15 um from its
edges must also hold a cluster, and each that the units' clusters miss
gets one of its own. A channel or the strip counts as one area, not as two
halves, because the cells there stand along the arm between the tile
columns, and two clusters in each had taken the top's spares to 2.25% of
its cells. In the layout of the release 1.3 flow, twenty clusters belong
to units, one to each and two to the distributor, and six to such areas:
channel 1, and one beside each pointer SRAM and beside write buffers 0, 1
and 2. That is 26 clusters, 572 cells and 1.86% of the top's 30,685 cells
after synthesis. A cluster counts for an area only 4 um inside it, so that
legalization cannot take it out. The location and clock of every cluster
of the delivered layouts are listed in the Heartsease-BIN integration
notes.

An ECO connects the spares in metal alone. It moves an input from its tie
to the new signal and takes the output to its new loads, and leaves the
cells, their placement and every base layer as they are. The spares'
supplies are already connected and the spare flops already clocked. The
project's spare check reads each routed database and holds it to this
section.


7 RTL freeze
============

The RTL is frozen at commit ``cf5a027``, after the changes that the first
whole sign-off runs called for (run 010). From then on an RTL change needs
a reason from a report, a review or a failing test, and is recorded with
it. The outlines of section 6.4 are fixed with it. The done-word pool
fields of section 8 entered the RTL for release 1.3, and so did the power
changes of section 9.

8 Done-word pool fields
=======================

8.1 Change
----------

The done word carries two pool fields (Heartsease-BIN interface, section
6.3): bit 18 is set when no chunk of the pass's pool was left at its end,
and bits [30:19] give the chunks that the pass took, modulo 4,096. Before
them the done word said only that a pass had overflowed its pool, so the
driver could not size the next frame's pool. The allocator already holds
both values. Its next-chunk count starts at 0 at every start and is the
number of chunks taken, and its count of chunks left is 0 exactly when
the pool is used up. No chunk is taken between the end marker and the
next start, so both are steady while the done word waits.

The done word is written with lane 0's strobe alone, so the pool fields
are written into lane 0 of the beat only. Lanes 1 to 3 carry bits [17:0]
of the done word under the closed strobe.

8.2 How it was carried
----------------------

Release 1.2 added the fields as a metal-only ECO of release 1.1's routed
top on its spare cells, with the RTL and testbench of release 1.1 frozen
and the change kept as patches (runs 022 and 023 record the method and
its figures). From release 1.3 the fields are part of the RTL and of the
testbench, and both levels are laid out again.

9 Power recovery
================

In the power-virus window at TT, release 1.2 took 157.3 mW: 35.5 mW in the
top's own cells, 8.8 mW in each tile and 51.3 mW in the SRAMs. Most of the
top's flop power was clock power in wide data registers that loaded in every
cycle whether or not they held a valid word, and in the tiles that decoded
every primitive. Release 1.3 therefore makes the changes below.

Each primitive goes only to the tiles that own a bin of its range
(Heartsease-BIN interface, section 1.1). A tile that does not own a bin
of a primitive no longer takes a FIFO entry for it, so the port register
is blocked less often. ``prim_ready`` can then rise earlier than in
release 1.2, records of different lanes reach the drainer in another
interleaving, and the AXI writes, the chunk each list starts in and, in
a pass that overflows its pool, the records that are dropped can differ
from release 1.2 (interface, section 6.1). The record and segment
formats, the records' order within each bin, the chunks taken and the
done word are the same. The wide data registers listed below are loaded
through a clock gate of their own on their load condition, which holds
whenever they take a word that is read, and also at a few loads whose
word is never read (a primitive whose range is empty, a beat that goes
straight to the AXI stage's main register). The clock gates are
cycle-exact: every port trace of the 12 bench runs is the same with
them and without them.

======================================= ======= ===================================
Register                                Flops   Loads
======================================= ======= ===================================
distributor hub                         256     with a kept packet
distributor arm, one for each tile      8 x 256 with a packet for its tile
record arm and hub, one for each tile   16 x 65 with a valid record word
write buffer segment lengths            8 x 64  at the end of a segment
write buffer read capture               8 x 65  with a word read from the SRAM
write buffer output queue, two entries  16 x 65 on a push or a pop
AXI stage, main and skid                2 x 295 with a beat
AXI slice, address and data skids       295     with a beat pushed by the stage
======================================= ======= ===================================

A delivery check in the simulation compares every tile's packets with the
ownership rule, bin by bin, and the project's planted fault shows that it
fails when the rule is shifted by one tile.


After routing, each level passes through a Vt recovery stage. It swaps
data cells to a higher Vt of the same footprint wherever the sign-off's
extraction of the routed level shows the slack, and stops where setup at
SS would fall below +25 ps or hold at FF below +12 ps, or below the
starting slack where that is lower. Flops, clock gates, the clock tree
and the spare cells keep their Vt. The stage changes no wire, so the
level's final files and views come from its result without another
route. The table below gives the power of release 1.3 at TT against
release 1.2 (run 026).

================================ ============ ============
Figure                           Release 1.2  Release 1.3
================================ ============ ============
tile, power-virus window         8.82 mW      6.59 mW
tile, mixed run                  4.81 mW      2.79 mW
top's own cells, virus window    35.5 mW      23.0 mW
tile leakage                     0.122 mW     0.057 mW
top's own leakage                0.167 mW     0.046 mW
whole top, virus window          157.3 mW     127.1 mW
================================ ============ ============
