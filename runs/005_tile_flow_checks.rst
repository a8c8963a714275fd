.. ===========================================================================
.. 005_tile_flow_checks.rst    The tile's CI checks and their planted faults
.. ===========================================================================

===============================
005 Tile CI checks and faults
===============================

The tile's CI flow runs synthesis, the floorplan, global placement with
scan stitching, three checks of the project's own and the equivalence of
the placed netlist with the RTL. On the netlist of run 003 it passes in
about 100 s on 8 threads, of which the equivalence proof takes 20 s. Each
check was then run on a planted fault, made from the CI build and the
deliberate inputs kept with the test cases, and each one failed.

1 Checks
========

The checks and what they read are listed below.

=========================== ==================================================
Check                       Reads and judges
=========================== ==================================================
placed-design check         the placed database and the level's SDC: every
                            constraint matches an object, no endpoint is
                            unconstrained and no register unclocked, every
                            macro is fixed, inside the die, on the grid and
                            clear of other macros, every supply pin is on
                            its net and every supply net has a grid and a pin
floorplan and scan check    the placed DEF, the LEFs and the level's flow
                            settings: outline, utilization, keep-outs, pin
                            edges and layers, macro orientation, chains
                            (count, length, one clock each, no synchronizer
                            at either end, every flop on a chain), layers
Vt check                    a netlist or DEF: SLVT at most 28% of cells
equivalence                 the global-placement netlist after stitching,
                            against a reference of the same RTL text
=========================== ==================================================

2 Planted faults
================

``make -f flow/tile.mk tile-check-faults`` plants each fault below in a
copy and fails unless every check fails with the expected message. It ran
in about 2 minutes.

=================================== ===========================================
Fault                               Check's verdict
=================================== ===========================================
SDC without output delays on        FAIL: 9 unconstrained endpoints, port
``bc_credit`` and ``scan_out``, and ``no_such_port`` not found, the false
a false path from a missing port    path does nothing
VDD of one packer cell cut          FAIL: 1 supply pin not connected
an SRAM placed, not fixed, across   FAIL: ``planted_sram`` is PLACED, not
the east edge                       fixed, and lies outside the die
``bc_data[0]`` moved to the north   FAIL: ``bc_data[0]`` on the north edge,
edge, one scan flop made a plain    one flop not a scan flop, chain 5 does
flop, ``MAX_ROUTING_LAYER`` M7      not reach ``scan_out[5]``, the layer
                                    setting is M7
every LVT cell made SLVT            FAIL: SLVT is 99.8% of cells
one AND2 made an OR2 in the         not equivalent (exit 1)
placed netlist
=================================== ===========================================

3 Equivalence job
=================

The job took three tries. With registers paired one to one the checker
gave no answer, because registers of the input FIFO did not pair. In
replace mode it searched for 12 minutes and asked for the reset to be
named. The reference holds undefined values (a read past the end of the
six-entry input FIFO), so the job now names the reset, runs in reset mode
and lets the reference's undefined values take any value. Registers are
then free rather than paired, which the verdict states.

A fourth run gave no answer after its 15 minute budget. The RTL had been
edited between synthesis and the writing of the reference, which held ten
clock gates that the netlist lacked. The make file now copies the RTL
before synthesis and writes the netlist and the reference from that copy,
and the budget is 8 minutes.

=========================== ================================ ==============
Job                         Verdict                          Time
=========================== ================================ ==============
registers paired            no answer (unmatched registers)  1 min
replace mode                no answer (reset not named)      12 min
reset mode, any value for   equivalent                       20 s
undefined reference bits
=========================== ================================ ==============

4 First run on the top
======================

The floorplan and scan check then ran once on the top's global placement,
with the top's settings and the tile's LEF. It passed the outline (an L),
the settings, the pin edges, the macro orientations and halos, the channel
widths, the layers and 71 of the 72 chains, and failed on one: chain 64
began on ``u_wbuf0.u_read_sync.sync_q[2]``. The stitch script compared the
instance name with the synchronizer pattern without the escape that the
database keeps before a bus bracket (``sync_q\[2\]``), so it never moved a
synchronizer off a chain end. The pattern now allows the escape. The top's
placement must be stitched again to take the fix.

5 Not covered
=============

The placed-design check runs ``check_placement`` only when asked
(``CHECK_LEGAL=1``), because cells are not legal after global placement.
