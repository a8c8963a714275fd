.. ===========================================================================
.. 006_flat_timing_placed.rst    Flat timing of the placed top and tiles
.. ===========================================================================

=================================
006 Flat timing of placed levels
=================================

The placed top (run 001) was timed flat with eight copies of the placed
tile (run 004, eight chains). Both netlists are linked as Verilog, so each
``u_tileK`` is a module whose own gates are timed, and no Liberty view of
the tile is read. Each level's parasitics were estimated from its own
placement with its own wire settings and written as SPEF. The tile's file
was read once for each copy with ``-path u_tileK``. The SDC of the top was
read once for each mode (func, shift, capture), each mode as a scene, and
one session was run for each corner (SS and FF). Clocks are ideal, since
no level has a clock tree yet. Every figure rests on placement estimates
and on the typical-only SRAM views, and is an estimate.

1 Commands
==========

The runs below were made from the repository root on 4 threads.

=============================================== =================================
Command                                         Result
=============================================== =================================
``make -f flow/flat.mk flat-timing``            two reports, exit 0
``make -f flow/flat.mk flat-timing-faults``     four planted faults, each failed
=============================================== =================================

The reports are ``build/flat/placed/slow.rpt`` and ``fast.rpt``. Each
holds the annotation count by region, a table of slack by mode and path
group with the five worst endpoints of each group, the ten worst paths
into and out of the tiles for each mode with the worst one in full, and a
summary line. The session fails when an input is missing, a tile copy is
not linked as a module, a leaf cell has no timing model, a driver in any
region has no parasitics, or a section of the report is missing or empty.
The summary lines of this run were these:

.. code-block:: text

   flat_timing placed slow: setup -5431.7 ps (shift path_delay), hold 23.8 ps (shift axi_clk), boundary setup 106.0 ps (capture inward), hold 71.9 ps (func outward), failing ends (func/shift/capture) setup 1070/4/1070, hold 0/0/0, 8 tiles, 21 s
   flat_timing placed fast: setup -5243.2 ps (shift path_delay), hold -4.6 ps (func core_clk), boundary setup 367.7 ps (func inward), hold 32.7 ps (func outward), failing ends (func/shift/capture) setup 107/4/107, hold 23/23/23, 8 tiles, 22 s

2 Results
=========

The worst slack of each mode and corner is given below in ps. The path
delay group holds the paths that the SDC bounds by set_max_delay (resets
and clock-domain crossings). A boundary path passes a pin of a tile.

======= ======= ======== ======== ========== ======== ======== ========= =========
Corner  Mode    core_clk axi_clk  path delay core_clk axi_clk  boundary  boundary
                setup    setup    setup      hold     hold     setup     hold
======= ======= ======== ======== ========== ======== ======== ========= =========
SS      func    +24.1    -435.9   +108.5     +25.5    +24.0    +108.5    +71.9
SS      shift   +4806.1  +3889.2  -5431.7    +24.3    +23.8    +107.8    +71.9
SS      capture +24.1    -235.8   -390.0     +25.5    +24.0    +106.0    +71.9
FF      func    +386.2   -239.7   +327.2     -4.6     -1.9     +367.7    +32.7
FF      shift   +5361.4  +4087.1  -5243.2    -4.6     -1.9     +369.7    +32.7
FF      capture +386.2   -37.9    -201.5     -4.6     -1.9     +369.7    +32.7
======= ======= ======== ======== ========== ======== ======== ========= =========

In func mode at SS, 1,070 endpoints fail setup (TNS -101,544 ps), all of
them in the axi_clk group of the top. At FF, 23 endpoints fail hold, all
at SRAM inputs one or two gates behind a register
(``u_wbuf0.u_ram.u_macro/wdata_in[57]`` at -4.6 ps against the macro's
50 ps hold). They are left to the hold repair after the clock tree.

Every copy of the tile was annotated. The drivers that carry no estimate
are counted apart, 1,101 in all: the gated-clock nets inside the tiles (65
a tile), tie cells (4 a tile and 542 at the top), the two clock ports and
five unloaded inputs (``m_axi_bid`` and ``m_axi_bresp[0]``).

3 Comparison with the level reports
===================================

The same figures were taken from each level alone: the tile with its own
SDC and SPEF, and the top with the tile's slow and fast Liberty views in
place of its netlist, with the same SPEF and modes. The table gives func
mode, setup at SS and hold at FF, in ps.

================================= ========== ============== =========
Figure                            Tile alone Top, tile view Flat
================================= ========== ============== =========
core_clk setup                    +24.1      +109.7         +24.1
axi_clk setup                     --         -435.9         -435.9
setup into a tile                 +54.7      +108.5         +108.5
setup out of a tile               +220.0     +365.4         +365.7
core_clk hold                     -0.3       -4.6           -4.6
hold into a tile                  -0.3       +54.5          +54.5
hold out of a tile                +36.2      +32.7          +32.7
================================= ========== ============== =========

Where a path lies wholly inside one level, the flat figure equals that
level's. The worst core_clk path (+24.1 ps) lies inside every tile and
ends at ``u_setup.g_edge[1].constant[25]``, so the top's report, which
sees the tile only through its view, cannot show it. On the paths that
cross a tile's pins, the top with the tile's view agrees with the flat
figures within 0.3 ps, which shows that the views hold the tile's
boundary arcs at placement. The tile alone is pessimistic at its pins,
because its SDC gives 60% of the period to the outside and no minimum
delay. Its worst input setup path (``core_rst_n`` at +54.7 ps) and its
hold miss on ``bc_data[77]`` (-0.3 ps) become +108.5 ps and +54.5 ps once
the top's real drivers stand outside the tile.

The flows' own placed reports read their databases and the flow mode of
the SDC. They give +24.2 ps for the tile and -436.2 ps for the top's
axi_clk (1,068 endpoints), against +24.1 ps and -435.9 ps (1,070) here.
Reading the tile's estimate through its SPEF changes nothing (+24.08 ps
both ways), so the gap lies in the database and constraints that the flow
reads, and was not traced further.

Before the clock tree, flat timing adds little beyond the two level
reports. Its purpose is the routed design, where the clock latency inside
each tile and the top's latency at the tile's clock pin meet on every
boundary path and the views no longer hold them exactly.

4 Findings
==========

**Reset paths in the test modes.** In shift and capture, ``scan_mode``
bypasses the reset synchronizers, so ``axi_rst_n`` reaches
``m_axi_wvalid`` and ``m_axi_bready`` through the reset gating of these
outputs without a register. The SDC bounds every path from the reset
inputs by set_max_delay 833.3, and the output delay of 55% of the period
is then subtracted from it, which leaves -5431.7 ps in shift (10 ns
period) and -390.0 ps in capture at SS. The top's flow report does not
show it, since it lists the two clock groups only and reads the flow
mode. The paths lie in the top alone, so sign-off's timing of the top,
which reads the same SDC, can be expected to report them too. The
constraint for these port-to-port paths in the test modes needs a
decision in the SDC.

**Masked mux input in func mode.** The bypass mux for the fabric reset is
mapped into an OA222 (``u_resets._072_``) whose output no longer depends
on ``axi_rst_n`` when ``scan_mode`` is 0. Case analysis does not cut the
arc from that input, so a path from ``axi_rst_n`` to every tile's
``core_rst_n`` is timed in func mode. It meets the 833.3 ps bound with
+108.5 ps and needs no action.

**Faults in the script itself.** Two planted faults passed at first. A
cell without a Liberty model reports its model as ``NULL`` and not as an
empty string, so the ten SRAMs with their Liberty withheld were not seen
as black boxes. A path group that does not exist selects every path, so
a clock absent from the SDC received the figures of the whole design. The
script now treats ``NULL`` as a missing model and asks only for groups
that exist, and both faults fail.

5 Planted faults
================

``make -f flow/flat.mk flat-timing-faults`` runs the slow corner on each
input below and fails unless the session exits non-zero with the expected
message. It ran in 41 s.

=============================================== =============================================
Bad input                                       Verdict
=============================================== =============================================
``u_tile3`` given a SPEF file that does not     FAIL: missing input
exist                                           ``build/flat/faults/absent.spef``
``u_tile3`` given a SPEF that holds one net     FAIL: drivers without parasitics in
                                                ``u_tile3`` (29,796 drivers)
the SRAM Liberty left out                       FAIL: 10 black boxes after the link, first
                                                ``u_drainer.u_lists.u_ptr0.u_macro``
a clock ``fabric_clk`` expected that the SDC    FAIL: report section 'slack func' has no
does not define                                 figures for ``fabric_clk``
=============================================== =============================================

6 Run time
==========

The times below are wall times on 4 threads. A session peaks at 4.0 GB.

=============================================== ==========
Step                                            Wall time
=============================================== ==========
SPEF from each level's placement                1.5 s each
libraries, both netlists and the link           1.7 s
black-box check of 295,471 leaf cells           0.6 s
nine SPEF reads (top and eight tiles)           6.5 s
annotation check, with the first timing update  12.1 s
slack tables and boundary reports               1.9 s
one corner, whole session                       21 to 23 s
``flat-timing``, both corners                   49 s
=============================================== ==========

7 Not covered
=============

Clocks are ideal, so no clock latency inside or outside a tile is timed,
and hold is shown before any repair. The routed stage
(``FLAT_STAGE=routed``, reading the sign-off runs' netlists and their
extracted SPEF for each corner) has only been run on a stand-in built
from the placed netlists with every net estimated as a signal wire. It
ran to its reports in 112 s for one corner, and its figures mean
nothing. Behind the tree the SDC takes the port reference from the mean
clock arrival of all registers, which in a flat session includes the
tiles' registers, while sign-off at the top counts the top's own only.
Three tie nets of the top (``u_tile7_60`` to ``u_tile7_62``) are only
partly annotated and are not counted. No crosstalk is modelled, and the
SRAMs have their typical view at both corners.