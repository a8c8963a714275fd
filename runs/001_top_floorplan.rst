.. ===========================================================================
.. 001_top_floorplan.rst    Outline, macros, pins and placement of bin_top
.. ===========================================================================

=================================
001 Top floorplan and placement
=================================

The first floorplan of ``bin_top`` was built on the top's synthesized
netlist and placed through detailed placement with a setup repair. The
tile came from its own flow as a placed abstract (96.859 um square, signal
pins on M5 along the south edge, supply pins on M6) with Liberty views
written from its placed database. The SRAMs have a typical view only.
Every timing figure here therefore rests on placed or abstract views and
is an estimate.

1 Outline
=========

The outline is an L whose long arm carries the two tile columns and whose
short arm (the hub) runs east along the south edge. Its sizes follow from
the tile, the 10 um channel limit, the hub's logic and the bump pitch, as
derived in the table below.

===================== =========== ============================================
Quantity              Value (um)  Derivation
===================== =========== ============================================
margin, every edge    2.16        eight rows, and a multiple of the site
                                  (0.054) and of the M4/M5 track (0.048)
tile                  96.859      placed tile at 58% utilization
column pitch          99.36       least multiple of 0.864 at or above the
                                  tile plus 2.16, which is eight M7 strap
                                  periods
gap between columns   2.501       no rows, since each tile keeps 1.62 of rows
row pitch             106.65      largest multiple of 0.27 at or below the
                                  tile plus 10
channel               9.791       row pitch less the tile
hub height (core)     44.28       SRAM (33.6) and a 10.68 band of rows under
                                  the tile row
strip (core)          8.711       AXI register slice above the top tile row
arm (core)            196.56 x    two columns, east edge on a 0.432 grid;
                      469.80      hub, four tile rows and the strip
hub extension east    82.512      see below
die bounding box      283.392 x   L with corners (0, 0), (283.392, 0),
                      474.12      (283.392, 48.6), (200.88, 48.6),
                                  (200.88, 474.12), (0, 474.12)
===================== =========== ============================================

The hub holds the write buffers, the drainer's readers, issue, control and
lists, the input register and the hub stages of the distributor and the
return path. These take 3,365 um2 after synthesis, 3,825 um2 with scan
flops, and about 4,400 um2 with 15% for repair and the clock tree. At the
tile's starting utilization of 58% this needs 7,585 um2 of rows. The hub
under the arm has 6,160 um2 of rows beside the eight SRAMs, so the
extension needs 1,425 um2 (32.2 um) plus the 18.9 um column of the stacked
pointer SRAMs, which is 51.1 um. The bump pitch asks for more. With one row
of bumps in the hub, the extension must carry a bump of each net, or the
pointer SRAMs at its east end would lie 75 um from the nearest VSS bump.
The pad of the VSS bump at x = 275 um ends at 283 um, which sets the
extension at 82.512 um (191 steps of 0.432 um). The hub's rows then run at
about 49%, and the whole top's at 42%.

The rows come to 15,143 um2. The placed cells, taps and repair buffers
fill 42.2% of them.

2 Macros
========

Macros are placed by ``flow/top/macro_place.tcl``, which finds each one by
master and index and computes its place from the core outline. The result
is listed below.

============================= ======================== =========== ==========
Instances                     Place                    Orientation Halo (um)
============================= ======================== =========== ==========
``u_tile0`` to ``u_tile7``    tile t in column t mod   R0, pins    1.08 all
                              2 and row t / 2, from    south       round
                              (2.16, 46.44)
``u_wbuf*`` SRAMs             four back-to-back pairs  R0 west,    2.16 on
                              across the arm's width,  MY east of  the pin
                              flush with the south     each pair   side
                              edge
``u_ptr0``, ``u_ptr1``        stacked at the hub's     R0, pins    2.16 west
                              east end                 west
============================= ======================== =========== ==========

Each SRAM of a pair faces its own channel, so the three channels between
pairs are 32.4 um wide and serve two SRAMs each, and the two end channels
are 16.2 um wide and serve one. Every channel's rows stay above the 14 um
under which rows beside a macro get no taps, and hold the read registers,
pointers, length FIFOs and hold buffers. An earlier arrangement put the
first SRAM in the hub's south-west corner, which was 70 um from the nearest
VSS bump (run 002). The pairs under the west tile column serve tiles 0, 2,
4 and 6.

3 Pins
======

All signal pins are on M5, on track, and are placed by
``flow/top/floorplan.tcl``, as listed below.

====================== ================================ ========== ========
Ports                  Edge                             Pitch (um) Span (um)
====================== ================================ ========== ========
``m_axi_*`` (379)      north edge of the long arm       0.52       197
``prim_*`` (258)       hub's north edge, the notch's    0.144      37
                       south edge, from 1 um east of
                       the inner corner
clocks, resets, scan   south edge, east of the write    0.192      29
(150)                  buffers
``VDD``, ``VSS``       M9 straps of the grid
====================== ================================ ========== ========

4 Port regions
==============

Two inclusive regions hold the port registers beside their pins. Without
them, timing-driven placement pulled the primitive input register up the
arm toward the distributor stages, and 26 bits of ``u_input.packet_data``
missed setup from ``prim_valid`` by up to 106 ps.

================== ======================== =================================
Region             Cells                    Box
================== ======================== =================================
``input_region``   ``u_input.*``            under the ``prim_*`` pins, 22 um
                                            deep
``slice_region``   ``u_drainer.u_slice.*``  the strip above the top tile row
================== ======================== =================================

A third region that held the rest of the drainer in the hub overlapped the
input region, and detailed placement then failed to legalize the input
register (DPL-0036). It was dropped.

5 Repairs
=========

The floorplan step of the flow repairs timing before any other step has
read the cell restrictions. It swapped most cells to RVT, and the scan swap
then turned 7,060 flops into RVT scan flops::

  [INFO RSZ-0051] Resized 27934 instances: 650 up, 0 up match, 0 down, 27284 VT

``flow/top/floorplan_pre.tcl`` now sets the restrictions first, and no RVT
cell is left in the placed netlist.

The placement step of the flow repairs only slew and load. The core
clock's synchronous resets and credits cross the arm in one cycle, and
without a setup repair they missed by up to 273 ps on chains of slew
buffers. ``flow/top/detail_place.tcl`` now repairs setup before the
detailed placement is written.

6 Results
=========

Placed timing at the slow corner is given below for the main steps, with
ideal clocks and placement parasitics. The early rows used a tile abstract
made from an estimate, before the tile's views existed.

=========================== ========= ======== ========= ========= ========
Step                        core WNS  core     fabric    fabric    fabric
                            (ps)      failing  WNS (ps)  TNS (ns)  failing
=========================== ========= ======== ========= ========= ========
estimate tile 80 um, RVT    -53.5     1        -364.9    -180.0    736
swap
estimate tile 80 um         0.0       0        -621.7    -205.4    731
estimate tile 101 um        -106.1    28       -632.8    -287.2    912
port regions                0.0       0        -790.7    -792.3    2,723
tile views, 96.9 um tile    -17.7     2        -605.9    -301.9    2,047
SRAM pairs back to back     -273.4    15       -759.4    -181.6    1,657
setup repair at placement   0.0       0        -436.2    -101.2    1,068
=========================== ========= ======== ========= ========= ========

The core clock meets setup at placement. The fabric clock misses on two
structures of the RTL, not on the floorplan:

* The AXI register slice in the strip reads the drainer's push and data,
  and the drainer's issue logic in the hub reads the slice's skid state,
  both in the same cycle, so every such path crosses the arm (about
  430 um). A register stage in the middle channel on the AW and W paths,
  and on the slice's room back to the drainer, would halve each of them.
  The RTL does not have it yet.
* ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are gated by
  the fabric reset from the synchronizer in the hub, so the reset crosses
  the arm into output ports that have 45% of the period::

    Startpoint: u_resets.u_axi_reset_sync.sync_q$_DFF_P_
    Endpoint: m_axi_wvalid (output port clocked by axi_clk)
    -436.2   slack (VIOLATED)

The tile's ``core_rst_n`` has a setup time of 290 ps at the slow corner in
its Liberty view, against 45 ps for the registered inputs, so the reset
reaches the tile's flops unregistered. The reset to the top row of tiles
missed by 167 ps in one run before the setup repair.

7 Not checked
=============

Hold, the clock tree, global routing and congestion were not run. The
synthesized top has 27,838 cells against the limit of 28,000.
