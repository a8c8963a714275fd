.. ===========================================================================
.. 018_signoff_clean_checkout.rst    Whole sign-off of both levels, clean
.. ===========================================================================

=================================================
018 Sign-off of both levels from a clean checkout
=================================================

A clean checkout of commit ``fda4c94`` was made in a new folder with an
empty ``build/``, and ``make signoff`` rebuilt both levels from RTL and
signed off the tile and then the top. Both runs passed. The layouts are
those of run 017 (clock entry at the middle channel, repair after routing
held to the flow's cell list), and every figure that run 017 read from
the same stages came out the same. The summary lines of the two runs were
these.

.. code-block:: text

   SIGNOFF PASS bin_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS bin_top: 30 passed; not applicable: lock, frozen, antenna, faults
   rc=0 elapsed=2210

The whole ``make signoff`` took 2,210 s (37 minutes) on 8 threads, from
synthesis of the tile to the top's DRC, which alone took 1,352 s. The lock
check had nothing to judge in that folder, which lies outside the
workspace that holds the locked limits. CI runs ``signoff lock`` as a step
of its own, and run 019 repeated the sign-off where the lock is read.

1 Figures
=========

The figures of both levels are listed below. Power and drop rest on the
SRAMs' abstract, typical-only models and are estimates.

=================================== ================ ================
Figure                              Tile             Top
=================================== ================ ================
setup slack, SS, every mode         +41.1 ps         +41.5 ps
hold slack, FF, every mode          +11.4 ps         +12.0 ps
setup slack, FF                     +177.9 ps        +170.2 ps
clock slew at register pins, TT     57.9 ps          49.0 ps
static drop, VDD                    0.306%           1.387%
static drop, VSS                    0.304%           1.769%
share of the drop limit             0.6%             1.8%
power, virus window, TT             8.64 mW          155.1 mW
cells at synthesis                  28,060           29,907
cell area, routed                   7,109 um2        8,141 um2
utilization                         69.0%            67.3%
wire length                         248,577 um       893,258 um
DRC violations, sampled windows     0 (36 of 121)    0 (308 of 1,537)
lines and branches covered          99.4%, 98.1%     99.7%, 98.6%
mutants caught, all and control     30/30, 20/20     27/30, 19/20
=================================== ================ ================

Flat timing of the routed levels (``make flat-timing FLAT_STAGE=routed``,
both netlists with their extracted parasitics, every tile copy) found no
failing end in any mode. It gave +40.3 ps of setup at SS (``core_clk``)
and +3.6 ps of hold at FF, on the input register of the primitive stream,
where the port budget counts from the mean clock arrival of the flat
design's registers and the sign-off of the top counts from its own. The
sign-off's +12.0 ps is the top's figure.

2 Hand-off
==========

``make top-views handoff`` then wrote both levels' views in 29 s and its
check passed:

.. code-block:: text

   handoff_manifest: 46 files, commit fda4c94fd7a1, dirty no
   check_handoff: PASS build/handoff: 46 views, layouts, parasitics and tile views as signed off, manifest matches

``make handoff-sdc-compare`` timed both levels in func mode at SS, TT and
FF with the committed SDC and with the stand-alone SDC. All 692 port
slacks of the tile and 1,336 of the top agreed to 0.0000 ps, and the
planted budget change was found.

3 Drop
======

The top's VSS drop rose from 1.47% in run 010 to 1.77%, against its share
of 1.8%. The worst point lies at a small buffer of the lists' logic in the
hub, between write buffers 4 and 5, midway between VSS bumps. A window of
35 x 30 um around it held 1.26 mW in run 010 and 1.59 mW here, as the table
below shows by the largest contributors.

============================== ================= =================
Cells in the window            Run 010           Run 018
============================== ================= =================
clock buffers                  0.288 mW (17)     0.409 mW (25)
drainer reader 1               0.202 mW (547)    0.336 mW (786)
drainer reader 0               0.142 mW (320)    0.286 mW (684)
write buffer 5                 0.257 mW (681)    0.120 mW (330)
lists                          0.128 mW (333)    0.149 mW (378)
all cells                      1.260 mW          1.593 mW
============================== ================= =================

The new placement drew both drainer readers' logic and more of the clock
tree into the window. The drop passes, with 0.03% to spare. The tile's
drop is unchanged at the same leaf clock buffers as in run 014.

4 Not checked
=============

The sign-off's DRC sampled windows of each layout, the kit has no antenna
rules and no device LVS deck, and the SPEF of the three corners are the
same file because the kit's extraction has one RC set. Four mutants of the
top's draw remain survivors by the sign-off's count (run 016).
