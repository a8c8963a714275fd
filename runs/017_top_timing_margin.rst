.. ===========================================================================
.. 017_top_timing_margin.rst    Clock entry and repair limits of both levels
.. ===========================================================================

==========================================
017 Timing margin of the top and the tile
==========================================

The top passed sign-off in run 010 with +6.8 ps of setup slack at SS on
``axi_clk`` and the tile with +7.2 ps of hold at FF. This record reads the
top's worst paths with their clock arrivals, finds what the thin margin
is made of, and gives the one layout run that took both levels to their
margin goals: +20 ps of setup at SS on both top clocks and +10 ps of hold
at FF at both levels.

1 The worst paths of run 010
============================

``make top-paths`` lists the twenty worst paths into each clock at SS in
func and capture mode, with the launch and capture clock arrival at the
registers, read from the sign-off run's layout and parasitics. The worst
lines of run 010 were these (ps, func mode, capture mode identical).

.. code-block:: text

     slack  launch capture   skew    data buffers  path
       6.8   528.5   451.1  -77.5   725.3   419.5  u_drainer.u_lists.response_link[0] -> u_drainer.u_stage.slice_data[132]
      28.6   523.8   336.4 -187.4    76.3    37.6  m_axi_wready -> u_drainer.u_slice.u_w_main_gate.u_cell
      42.3   531.7   451.1  -80.7   688.8   438.2  u_drainer.u_issue.held_source[1] -> u_drainer.u_stage.slice_data[52]
      97.8   573.0   498.0  -74.9   343.9   256.6  prim_valid -> u_input.ready   (core_clk)

The worst path is the AXI beat's climb from the issue stage at the hub's
inner corner, (213, 30) um, to the stage register in the middle channel,
(127, 289) um. Of its 725 ps of data delay, 420 ps are repeaters over
about 345 um, and two of them were RVT delay cells (``HB1xp67``, 66 and
35 ps) that the repair after routing had put there. That repair runs in a
stage that loads no dont-use list, so it drew 1,020 RVT cells into the top
and 1,144 into the tile, against the plan that keeps RVT for the
constraints' port drivers alone.

The clock costs the path 77 ps. Both clocks entered on the hub's south
edge and their trees were balanced to the slice at the far end of the
arm, about 730 um away, so the issue stage beside the port was clocked at
528 ps and the stage register at 451 ps. Under the 5% derate most of both
branches is unshared, and the common part gives back only 25 ps.

2 Changes
=========

All three changes went into one layout run of both levels.

=================================== ==============================================
Change                              Reason
=================================== ==============================================
clock ports on M4 on the long       the farthest register of either clock is about
arm's inner edge in the middle      440 um away instead of 730, so both trees are
channel, beside ``axi_rst_n``       shorter and less of each path's clock is
                                    unshared
dont-use list set in the repair     no RVT cells or RVT delay cells in either level
after routing, LVT hold buffers
freed as in the tree stage
repair margins after routing:       the tile's 8 ps had left 7.2 ps at sign-off,
tile hold 13 ps, top hold 14 ps,    the top's 10 ps left 9.4 ps, and sign-off read
top setup 25 ps                     the top's worst path 17 ps below the repair's
                                    own estimate
=================================== ==============================================

The top's abstract also covered its whole bounding box, notch included,
where the primitive setup unit must stand. Its obstructions are now cut
back to the L (``lef-outline-faults`` plants a pin in the notch).

3 Results
=========

The layout run was checked with the sign-off's slack, electrical,
clocks, sdc, constrained and exceptions groups before the whole sign-off
of run 018. The table below compares run 010 with it.

================================== ============ ============
Figure                             Run 010      This run
================================== ============ ============
top setup at SS, worst             +6.8 ps      +41.5 ps
top hold at FF, worst              +11.1 ps     +12.0 ps
tile setup at SS, worst            +41.1 ps     +41.1 ps
tile hold at FF, worst             +7.2 ps      +11.4 ps
mean ``core_clk`` arrival, SS      520.0 ps     405.8 ps
mean ``axi_clk`` arrival, SS       493.2 ps     347.5 ps
``axi_clk`` insertion, flow report 463-519 ps   302-372 ps
top clock slew at TT, worst        44.6 ps      49.0 ps
RVT cells, top and tile            1,020, 1,144 0, 0
================================== ============ ============

The worst paths of the new layout are these (ps, func mode).

.. code-block:: text

     slack  launch capture   skew    data buffers  path
      41.5   373.6   325.0  -48.5   713.2   567.7  u_drainer.u_issue.held_addr[13] -> u_drainer.u_stage.slice_addr[13]
      44.2   378.6   205.1 -173.5    78.1    15.6  m_axi_wready -> u_drainer.u_slice.u_w_main_gate.u_cell
      45.5   378.6   240.0 -138.6   107.8    49.4  m_axi_awready -> u_drainer.u_slice.u_aw_main_gate.u_cell
      70.1   430.3       -      -   753.6   664.4  u_return.record_data[489] -> u_wbuf7.u_ram.u_macro   (core_clk)

The climb from the issue stage to the middle channel is still the worst
path of ``axi_clk``, now with 48 ps of clock skew against it, and the AXI
ready inputs into the slice's clock gates follow within 4 ps. The worst
``core_clk`` path is a record word's climb into write buffer 7, 70 ps
short of the period, which was 98 ps when the clocks entered in the hub.
The tile's hold margin took 1,711 hold buffers after routing in place of
742.

4 Not checked here
==================

The hold repair of the top's scan links and the power and drop of the
new trees were judged in the whole sign-off of run 018, not here. A clock
trunk up the arm and moving the stage register toward the hub were not
tried, because the clock entry alone met the goal.
