.. ===========================================================================
.. interface.rst    Ports, packets, records and L2 formats
.. ===========================================================================

=========================
Heartsease-BIN interface
=========================

Heartsease-BIN receives set-up primitives and configuration packets on a
256-bit valid/ready stream, clocked by ``core_clk``, and writes per-bin
coverage lists, a pointer table and a done word to L2 through a 256-bit AXI4
write master, clocked by ``axi_clk``. This document gives everything that is
visible at the ports of ``bin_top`` and ``bin_tile``, fully enough to verify
the unit from. Bit fields are given as ``[msb:lsb]``. Every multi-byte value
in L2 is little-endian.

1 Top-level ports
=================

The ports of ``bin_top`` are listed in the table below.

================== ===== ====== =========== ==========================================
Port               Dir   Width  Clock       Description
================== ===== ====== =========== ==========================================
core_clk           in    1                  core clock, 1.06 GHz
axi_clk            in    1                  fabric clock, 1.2 GHz, asynchronous
core_rst_n         in    1      async       core-side reset, active low
axi_rst_n          in    1      async       AXI interface reset, active low
prim_valid         in    1      core_clk    packet valid
prim_ready         out   1      core_clk    packet accepted when both are high
prim_data          in    256    core_clk    packet (section 3)
m_axi_awid         out   4      axi_clk     always 0
m_axi_awaddr       out   40     axi_clk     byte address, 32-byte aligned
m_axi_awlen        out   8      axi_clk     beats minus one
m_axi_awsize       out   3      axi_clk     always 5 (32 bytes)
m_axi_awburst      out   2      axi_clk     always 1 (INCR)
m_axi_awlock       out   1      axi_clk     always 0
m_axi_awcache      out   4      axi_clk     always 4'b0010 (normal, non-cacheable)
m_axi_awprot       out   3      axi_clk     always 0
m_axi_awqos        out   4      axi_clk     always 0
m_axi_awvalid      out   1      axi_clk
m_axi_awready      in    1      axi_clk
m_axi_wdata        out   256    axi_clk
m_axi_wstrb        out   32     axi_clk     whole 8-byte words only
m_axi_wlast        out   1      axi_clk
m_axi_wvalid       out   1      axi_clk
m_axi_wready       in    1      axi_clk
m_axi_bid          in    4      axi_clk     ignored
m_axi_bresp        in    2      axi_clk     OKAY, or an error (section 6.4)
m_axi_bvalid       in    1      axi_clk
m_axi_bready       out   1      axi_clk
scan_en            in    1      static      scan shift enable
scan_mode          in    1      static      test mode, bypasses the reset synchronizers
scan_in            in    72                 scan chain inputs
scan_out           out   72                 scan chain outputs
================== ===== ====== =========== ==========================================

Scan chains 8t to 8t+7 belong to tile t (t = 0 to 7). Chains 64 to 67 hold
the top's ``core_clk`` flops and chains 68 to 71 its ``axi_clk`` flops. In
the RTL the top's own chain outputs are tied low, and the chains are
stitched after placement.

1.1 Tile ports
--------------

The ports of ``bin_tile`` are listed below. All are clocked by ``core_clk``,
and every input and output is registered inside the tile.

================ ===== ====== ===============================================
Port             Dir   Width  Description
================ ===== ====== ===============================================
core_clk         in    1      core clock
core_rst_n       in    1      synchronous reset, active low, already synchronized
tile_id          in    3      tile number, tied at the top
bc_valid         in    1      packet for this tile valid (one cycle a packet)
bc_data          in    256    packet, held between packets
bc_credit        out   1      one-cycle pulse: one packet left the input FIFO
rec_valid        out   1      record word valid
rec_data         out   64     record word (section 4)
rec_last         out   1      last word of a segment
rec_credit       in    1      high for one cycle for each credit, also in
                              consecutive cycles; at most 16 credits are
                              outstanding
scan_en          in    1      scan shift enable, clock gate test enable
scan_in          in    8      scan chain inputs
scan_out         out   8      scan chain outputs
================ ===== ====== ===============================================

The distributor sends a tile every kept packet that is not a primitive
(section 3.1 gives the packets that ``bin_input`` drops, which reach no
tile), and a primitive only when the primitive's bin range, as the packet gives it
(section 3.3), holds at least one bin that the tile owns (section 3.4). A
tile owns no bin of any other primitive and would produce nothing for it,
so the choice changes no record. The range is taken before it is clamped
to the grid, so a tile can still be sent a primitive whose own bins all lie
outside the grid, and it produces nothing for it. Every tile receives its
packets in the order in which they were accepted at ``prim_*``.
Outside reset, ``bc_data`` changes only in a cycle in which ``bc_valid``
is high. It is undefined until the tile's first packet after a reset, and
may change in the cycle in which a reset of ``core_clk`` takes effect.

The delivery uses credits. After reset the distributor holds six credits
for each tile, one for each entry of the tile's input FIFO. A tile's credit
is taken only for a packet that the tile is sent, and a packet is sent only
when every tile has a credit, whichever tiles it goes to. A tile pulses
``bc_credit`` once for every packet that leaves its FIFO.

The record stream also uses credits, one for each word. A tile holds no
credit after reset, sends a word only while it holds one, and gains one for
each ``rec_credit`` pulse. The top grants a credit only when the write
buffer has room for the word and, if it ends a segment, for its length
entry (section 5).

2 Clocks and resets
===================

``core_clk`` and ``axi_clk`` are asynchronous. Either clock may run at any
frequency up to its rated one; only the budgets of the specification's
section 5 assume the rated clocks. ``core_rst_n`` and ``axi_rst_n`` are
asynchronous inputs, each synchronized on assertion and release in its own
domain. All flops reset synchronously from the synchronized reset.
``axi_rst_n`` is also the AXI interface reset that the unit shares with L2,
as AXI4 requires.

The outcome of each reset is given in the table below.

================== ==========================================================
Reset              Outcome
================== ==========================================================
``axi_rst_n``      The whole unit is reset, the core side through a
                   synchronizer. Every outstanding AXI transaction is
                   abandoned on both sides. The pass count is cleared.
``core_rst_n``     The core side is reset, except the write-buffer write
                   pointers and segment-length entries. The fabric side
                   starts no new segment, finishes each segment that it
                   has started, completes every burst whose address or
                   data it has issued and collects every response. It
                   then clears the read and write pointers of all eight
                   buffers together through a two-way handshake, and clears
                   every pointer SRAM word. ``prim_ready`` stays low until
                   all of this is done. The pass count is kept.
================== ==========================================================

Either reset ends the current pass. An interrupted pass writes no pointer
table and no done word, and the lists that it wrote in L2 are abandoned. A
pass whose end has been accepted counts as interrupted unless the fabric
side has started its table. A core reset lets a table that has started
finish, with its done word, and the pass is counted. A fabric reset
abandons it.
After any reset the grid, sample pattern and list configuration return to
their reset values (section 3.2), so configuration must be sent again.

No port accepts a transfer while the logic behind it is in reset.
``prim_ready`` is low in every cycle in which the core side is in reset,
and ``m_axi_bready`` in every cycle in which the fabric side is in reset.
``m_axi_awvalid`` and ``m_axi_wvalid`` are low from the assertion of
``axi_rst_n`` on, ahead of its synchronizer, as AXI4 requires. In the test
modes (``scan_mode`` high) the reset synchronizers are bypassed.

3 Packets
=========

Every packet is 256 bits. Field ``[3:0]`` gives its type, as listed below.
A packet is accepted in the cycle in which ``prim_valid`` and
``prim_ready`` are both high. Once ``prim_valid`` is high, ``prim_valid``
and ``prim_data`` hold until the packet is accepted or a reset begins.

===== ============= ====================================================
Type  Name          Effect
===== ============= ====================================================
1     primitive     rasterized into the bins that it names
2     grid          sets the bin grid, for every later primitive
3     pattern       sets the sample pattern, for every later primitive
4     pool          stages the list pool, used from the next pass
5     table         stages the table address, used from the next pass
6     start         starts a pass
7     end           ends a pass
other               accepted and discarded
===== ============= ====================================================

3.1 Passes
----------

A pass runs from a start packet to an end packet. After reset the unit is
outside a pass. Outside a pass, primitive and end packets are accepted and
discarded. Inside a pass, a start packet is accepted and discarded.
Configuration packets are taken inside and outside a pass, in the order
received.

At a start packet the staged pool and table configuration becomes the
pass's own, the chunk allocator restarts at chunk 0, and the overflow and
error flags are cleared. At an end packet, once every earlier segment is in
L2 and every response is back, the pointer table is written, then, after its
responses, the done word (section 6.3). The pointer SRAMs are cleared after
the table has been read, so every pass starts with empty lists.

3.2 Configuration packets
-------------------------

The fields of the configuration packets and their reset values are given
below. Bits not named are ignored.

======= ========== =========================================== ============
Type    Field      Meaning                                      Reset value
======= ========== =========================================== ============
grid    [8:4]      grid width in bins, minus one (0 to 31)      31
grid    [12:9]     grid height in bins, minus one (0 to 15)     15
pattern [131:4]    32 sample offsets, 4 bits each (below)       all 4'b1010
pool    [34:4]     pool base address, bits [39:9]               0
pool    [47:35]    pool size in chunks (0 to 4,096)             4,096
table   [31:4]     table base address, bits [39:12]             0
======= ========== =========================================== ============

A pool size above 4,096 is taken as 4,096. With a pool size of 0 every
record overflows, but a segment whose rows are all empty leaves no record
(section 6.1) and does not set the overflow flag. A pass of such segments
alone ends with bit 16 of its done word clear and bit 18 set (section 6.3).

Sample offset k (bits ``[4k+7:4k+4]`` of the packet) applies to every sample
whose coordinates in the bin satisfy ``k = 8·(y mod 4) + (x mod 8)``. Its
bits ``[1:0]`` give the x offset and bits ``[3:2]`` the y offset, in
quarter samples. The reset value places every sample at its centre. The
rule holds for every evaluator count, since it depends on the sample's
position in the bin only.

3.3 Primitive packets
---------------------

The fields of a primitive packet are listed below. Coefficients are signed
two's complement, 24 bits, with 8 fractional bits.

======================== ========================================
Bits                     Field
======================== ========================================
[19:4]                   primitive ID
[24:20]                  first bin x
[28:25]                  first bin y
[33:29]                  last bin x (inclusive)
[37:34]                  last bin y (inclusive)
[39:38]                  ignored
[40+72e+23:40+72e]       edge e coefficient A (e = 0, 1, 2)
[40+72e+47:40+72e+24]    edge e coefficient B
[40+72e+71:40+72e+48]    edge e coefficient C
======================== ========================================

The bin range is clamped to the grid (last x at most width minus one, last
y at most height minus one). A primitive whose range is empty after
clamping produces no segment. The bounding box of a primitive is its bin
range, so every sample of every bin in the range is evaluated.

3.4 Coverage
------------

A bin is 32 samples wide and 16 tall. Bin ``(bx, by)`` holds the samples
``(32·bx + c, 16·by + r)`` for column c (0 to 31) and row r (0 to 15).
Sample ``(x, y)`` with offset ``(ox, oy)`` lies at ``qx = 4x + ox`` and
``qy = 4y + oy`` in quarter samples. Each edge value is computed exactly,
in units of 2\ :sup:`-10` samples::

    E = A·qx + B·qy + 4·C

The sample is covered when every edge passes. An edge passes when E is
greater than 0, or when E equals 0 and the edge is a top or left edge,
which is when A is greater than 0, or A equals 0 and B is greater than 0.

Bin ``(bx, by)`` belongs to tile ``(bx mod 4) + 4·(by mod 2)``. Each tile
takes the bins of a primitive that it owns in raster order (rows of bins
from low y to high y, each from low x to high x), and produces one segment
for each, whether or not any sample is covered.

3.5 Row encoding
----------------

Each 32-sample row of a bin's coverage mask (bit c is column c) is encoded
as one of four kinds, given in the table below. Runs are maximal groups of
adjacent covered samples.

===== ====== ======================================== =================
Kind  Name   Row                                       Payload item
===== ====== ======================================== =================
0     empty  no sample covered                         none
1     full   every sample covered                      none
2     runs   1 to 3 runs, not full                     32 bits (below)
3     raw    4 runs or more                            the 32 mask bits
===== ====== ======================================== =================

A runs item gives run j (j = 0, 1, 2, in order of increasing column) its
first column in bits ``[10j+4:10j]`` and its last column in bits
``[10j+9:10j+5]``. Bits ``[31:30]`` give the number of runs. Fields of
unused runs are 0.

4 Record stream
===============

A tile writes one segment for each primitive and owned bin, and one marker
for each pool, table, start or end packet. Segments of one tile never
interleave, and a tile's segments and markers leave in the order of the
packets that caused them.

A bin segment is a header, the payload words and a trailer. The payload
holds the items of the runs and raw rows in row order, two to a word, the
first in bits ``[31:0]``. An odd last item leaves bits ``[63:32]`` of its
word at 0. A bin segment is therefore 2 to 10 words long. The word formats
are given below.

======== ============================================================
Word     Fields
======== ============================================================
header   [15:0] primitive ID, [20:16] bin x, [24:21] bin y, [63] 0, others 0
payload  two items
trailer  [31:0] row kinds, row r in [2r+1:2r]; others 0 (``rec_last`` high)
marker   [63] 1, [62:59] packet type (4 to 7), [43:0] packet bits [47:4],
         others 0; one word with ``rec_last`` high
======== ============================================================

5 Write buffers
===============

Each tile's records fill its own write buffer, a 128-word SRAM, beside a
16-entry FIFO of segment lengths. A word is written in the cycle after it
arrives from the return pipeline, and a segment becomes visible to the
fabric side only when its last word has been written and its length entry
has crossed. A credit is granted to a tile only while the words already
credited but not written, plus the words stored, are fewer than 128, and
the segments that those credits could end, plus the length entries in use,
are fewer than 16. Each credit reserves one word and one length entry, and a
word that arrives without ``rec_last`` gives its length reservation back.
The buffer therefore never receives a word or a segment end that it has no
room for.

6 L2 formats
============

Every word is written at most once in a pass.

6.1 Lists
---------

A bin's list is a chain of 512-byte chunks taken from the pool in order.
Chunk n lies at ``pool base + 512·n``. Words 0 to 62 of a chunk (8 bytes
each) hold records, and word 63 is the link, written when the list
continues: ``[11:0]`` next chunk number, ``[63]`` 1, other bits 0. A list
begins at word 0 of its head chunk, and its records follow one another
without gaps, continuing at word 0 of the next chunk after word 62. No
other word of the pool is written.

The drainer drops every segment whose rows are all empty. Each other
segment becomes one record, given below. A record of n runs and raw rows is
``1 + ceil(n/2)`` words long.

=========== ==============================================================
Word        Fields
=========== ==============================================================
0           [15:0] primitive ID, [20:16] bin x, [24:21] bin y, [31:25] 0,
            [63:32] row kinds (as in the trailer)
1 onwards   the segment's payload words, unchanged
=========== ==============================================================

When a record needs a new chunk and the pool has none left, the whole
record is dropped and the overflow flag is set. Records already written
stay in their lists. Chunks are taken in the order in which the drainer
takes records from the eight lanes (section 7), so which records of an
overflowing pass are dropped, and which chunk a bin's list starts in,
depend on that order. The order of the records within each bin, and the
chunks taken and the flags of the done word, do not.

6.2 Pointer table
-----------------

The pointer table lies at the table base and holds 512 entries of 32 bits,
bin ``(bx, by)`` at byte offset ``4·(32·by + bx)``. An entry is 0 for a
bin with no record. Otherwise it has the fields below.

======= ===========================================================
Bits    Field
======= ===========================================================
[31]    1: the list holds at least one record
[30:19] head chunk
[18:7]  tail chunk
[6:1]   tail word: index of the first free word in the tail chunk (1 to 63)
[0]     0
======= ===========================================================

6.3 Done word
-------------

The done word is 8 bytes at table base plus 2,048, written after every
response of the table has returned. Its fields are given below.

======= ===========================================================
Bits    Field
======= ===========================================================
[15:0]  passes that wrote a done word since the fabric-side reset,
        this one included
[16]    pool overflow: a record of this pass found no chunk left
[17]    AXI error response in this pass
[18]    pool used up: no chunk of the pass's pool was left when the
        pass ended, a pool size of 0 included (release 1.2)
[30:19] chunks taken: the number of chunks that the pass took from
        its pool, modulo 4,096 (release 1.2)
other   0
======= ===========================================================

Bits [30:18] are the change of release 1.2. Release 1.1 wrote them as 0,
and the driver then knew only that a pass had overflowed its pool, not how
much of the pool it had used, so it could not size the next frame's pool.
A pool of 4,096 chunks that is used up reads 0 chunks taken with bit 18
set. A pass that overflows has taken every chunk of its pool, so bit 16
set implies bit 18 set.

The done word is written as one 32-byte beat whose strobe enables lane 0
(bytes 0 to 7) alone. L2 ignores the other three lanes, whose contents are
given below for a probe on the bus.

======= ========= ========= ==============================================
Lane    Bytes     Strobe    Data
======= ========= ========= ==============================================
0       0 to 7    all set   the done word
1 to 3  8 to 31   all clear bits [17:0] of the done word, bits [63:18] 0
======= ========= ========= ==============================================

Release 1.1 wrote the whole done word into every lane. Release 1.2 keeps
lanes 1 to 3 as they were, so the fields of bits [30:18] appear in lane 0
only.

6.4 AXI use
-----------

Every burst is a single INCR beat of 32 bytes (``m_axi_awlen`` 0,
``m_axi_wlast`` high, an aligned address), never crosses a 512-byte chunk,
and carries only whole 8-byte words in ``m_axi_wstrb``. All transactions
use ID 0, with cache 0010 (modifiable), protection 000 and QoS 0, and no
exclusive access is issued, so ``m_axi_bid`` and ``m_axi_bresp[0]`` are
not read. An error response (SLVERR or DECERR) sets the error flag of the pass and
is not retried, and the written data is then undefined.

7 Ordering and shared resources
===============================

Wherever two requests meet on one address or resource, the outcome is
given below.

================================ =========================================
Case                             Outcome
================================ =========================================
Segments of one bin              One tile owns a bin, so its records are in
                                 its list in packet order.
Segments of different bins       The order in which lists take chunks, and
                                 the order of writes to different lists, is
                                 free.
Two updates of one pointer word  Bins ``bx`` and ``bx xor 2`` of one row
                                 share a word. The second update waits
                                 until the first is written, so both
                                 bins' entries are kept.
Write buffer full                The tile holds its words (no credit), and
                                 its walk stalls. No word is lost.
Configuration against traffic    Grid and pattern apply from the next
                                 primitive packet. Pool and table are
                                 applied in order with the records, when
                                 all eight lanes reach the marker, and take
                                 effect at the next start.
End of pass against traffic      The table and done word follow every
                                 record of the pass's packets in L2, and
                                 records of later packets follow the done
                                 word.
Pool exhausted                   A record that needs a new chunk is
                                 dropped and the overflow flag is set. A
                                 record that fits in its bin's tail chunk
                                 is still written.
================================ =========================================
