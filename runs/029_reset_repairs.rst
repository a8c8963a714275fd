.. ===========================================================================
.. 029_reset_repairs.rst    Reset repairs of the top, signed off
.. ===========================================================================

==============================================
029 Reset repairs of the top, signed off
==============================================

Four defects of the top's reset logic were found by simulation at the
ports of ``bin_top`` with legal input. Three of them lose data or hang the
unit. The repairs are in ``bin_resets``, ``bin_drainer_slice`` and the
top's constraints, and the tile is unchanged. ``make signoff
SIGNOFF_FLAGS=--record`` then ran on a clean checkout of commit
``da93109``, cloned beside the project, with an empty home folder and a
build folder of its own. It took 103 minutes.

.. code-block:: text

   SIGNOFF PASS bin_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS bin_top: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: PASS, 16 passed (bench_1060 signoff_tile signoff_top power_mixed power_top flat_timing scan_tile scan_top reset_tile reset_top reset_defects vt_tile vt_top floorplan_tile floorplan_top spare_cells)

1 Defects and causes
====================

The defects, each with its cause, are listed below.

==== ============================================ =================================================
Item Defect at the ports                          Cause
==== ============================================ =================================================
1    A core reset asserted as a two-word record   ``FABRIC_DRAIN`` left on ``fabric_idle`` in its
     reaches the drainer hangs the unit:          first cycle. That flag is registered, so it
     ``prim_ready`` never rises again, and only   still showed the cycle before the hold rose, and
     ``axi_rst_n`` recovers it                    a reader that chose a segment at that edge was
                                                  left waiting for words that the flush had cleared
2    A reset held for exactly two core cycles     ``prim_ready`` was masked by the synchronized
     opens ``prim_ready`` for one cycle at core   reset, which ends two cycles before the
     edge 5, and the packet taken there is lost   distributed reset clears the ready register
3    A short reset in the last cycles of a        A new request took the previous handshake's
     recovery leaves the fabric side held while   acknowledge, still high in its synchronizer, as
     ``prim_ready`` is open, and nothing more is  its answer. The fabric side then waited in
     written                                      ``FABRIC_FLUSH`` for a request that had gone
4    ``m_axi_awvalid`` and ``m_axi_wvalid`` stay  Both were gated by the strip's synchronized
     high for two fabric edges after              reset only
     ``axi_rst_n`` falls
==== ============================================ =================================================

2 Repairs
=========

The fabric side passes one cycle in ``FABRIC_HOLD`` before it judges the
idle flag, so every idle sample that it reads was taken under the hold.
``prim_ready`` is masked by the synchronized reset and by both stages of
the distributed reset. A core reset keeps a pending request up, and
raises a new one, still inside the reset, only once the previous
acknowledge has fallen. A fabric reset clears the request. AWVALID and
WVALID also take the ``axi_rst_n`` port through one gate, and the top's
constraints bound that path by 833.3 ps less the AXI output budget, with
the reason beside it. At placement the path read 144.8 ps against 375.0 ps.
After routing and the Vt recovery stage, flat timing reads 349.5 ps on
``m_axi_wvalid`` (+25.5 ps), since the recovery moved its buffers to a
higher Vt down to its guard of 25 ps.

A first version raised the new request only after the core reset's
release. The new bench passed with it, but the fabric side then went on
starting segments for as long as the reset was held, which the
integration notes (section 6.2) forbid. The request is now raised inside
the reset, as before the repairs, and the release timings of ``make
reset-timing`` are unchanged (first packet at core edge 133 after a core
reset, 128 after a fabric reset and 127 after both).

3 Bench
=======

``make bench-reset-defects`` drives the top at each hazard and checks
the next pass in full (done word, lists against the reference model, 128
table bursts, no stray write). ``make reset-defects-faults`` takes each
repair back on a copy of the RTL and requires its group to fail. The
results on the RTL before the repairs and on ``da93109`` are given below.

================= ===== ============================================ ======== ========
Group             Runs  Stimulus                                     Before   After
================= ===== ============================================ ======== ========
segment_hang      1,608 records of 1, 2, 5 and 9 words, core reset   840      0
                        of 16 cycles or two edges, asserted 40 to
                        60 ns after the primitive in 0.1 ns steps
short_hold        12    each reset for two core edges plus 10 ps     72       0
late_reset        403   a second reset of 2 or 3 edges in each of    998      0
                        the last 20 cycles of a recovery
valids_in_reset   12    ``axi_rst_n`` with a write waiting           24       0
least_hold        15    two-edge resets at five points of activity   20       0
================= ===== ============================================ ======== ========

The errors are counted by the bench's error lines. With one repair taken
back, its group reads 49 (drain hold), 72 (ready mask), 32 (request) and
24 (valids) errors.

4 Results
=========

The figures of runs 027 and 029 are compared below. The tile's layout
and figures are those of run 027 to the last digit.

=================================== ============= =============
Figure                              Run 027       Run 029
=================================== ============= =============
top setup slack, SS                 +24.9 ps      +25.1 ps
top hold slack, FF                  +17.2 ps      +16.9 ps
flat timing, setup and hold         +25.1, +11.1  +25.0, +11.1
top cell area                       8,696 um2     8,955 um2
top cells at synthesis              30,281        30,148
top wire length                     916,224 um    942,215 um
top power, virus window, TT         127.06 mW     127.78 mW
top's own cells, virus window       23.03 mW      23.73 mW
top's own leakage                   0.0464 mW     0.0440 mW
static IR drop, top, VDD and VSS    1.32%, 1.38%  1.31%, 1.40%
top spare cells                     572 (1.86%)   528 (1.73%)
SLVT share, top                     0.5%          0.2%
sign-off exceptions, top            17            18
=================================== ============= =============

The new exception is the bound on the reset path to the valids, and it
adds 6 excepted ends. ``runs/signoff.csv`` is renewed by this run.

5 Not run
=========

No ECO was needed, and the layout was built from the RTL. After the
run, ``make top-views handoff`` in the same checkout wrote and checked the
hand-off of both levels (46 views, as signed off), and ``make ir-maps``,
``make integration-tables`` and ``doc/images/bin_top_routed.png`` were
made from its results. The sign-off's DRC ran on sampled windows, 308 of
the top's 1,537 and 36 of the tile's 121.
