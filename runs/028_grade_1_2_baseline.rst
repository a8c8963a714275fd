.. ===========================================================================
.. 028_grade_1_2_baseline.rst    Release 1.3 layouts timed at 1.2 GHz
.. ===========================================================================

=====================================================
028 Release 1.3 layouts timed at the 1.2 GHz grade
=====================================================

Release 1.4 adds a speed grade with the core clock at 1.2 GHz (833.3 ps),
the frequency of the fabric clock and still asynchronous to it. This run
times the final layouts of release 1.3 (run 027) with the core clock at
833.3 ps, before any change, to find what the new grade asks of each
unit. ``scripts/grade_timing.tcl`` read each level's sign-off layout,
libraries and extraction of run 027, applied the constraints with
``GRADE_CORE_PERIOD=833.3`` in every mode, and wrote every end below the
goal (+20 ps setup at SS, +10 ps hold at FF). ``scripts/grade_paths.py`` grouped the ends by the
unit that holds most of the path's cell delay.

1 Setup at SS
=============

The tile's repair had stopped at its goal everywhere, so every unit of
the tile sits 110 ps lower, at -75 to -85 ps. The table gives each class
with its worst path. Depth counts the gates after the launching register,
and the cell delay includes its clock-to-output.

================== ====== ======= ======= ===== ====== ====== =========================================================
Class              Level  Ends<0  Ends<20 Worst Depth  Cell   Wire   Worst path
================== ====== ======= ======= ===== ====== ====== =========================================================
evaluators         tile   1,024   1,024   -85.1 22     828.8  23.3   ``u_stepper...origin[3]`` to ``u_mask...stored[9]``
setup unit         tile   1,224   1,432   -84.7 18     824.8  42.3   ``u_input.count[1]`` to ``u_setup...constant[14]``
encoder            tile   31      31      -83.4 19     806.2  12.0   ``u_encoder.rows[20]`` to ``u_encoder.step_items[22]``
stepper            tile   141     188     -83.1 21     819.3  30.2   ``u_stepper.at_last_row`` to ``u_stepper...bin_origin[39]``
input to setup     tile   26      68      -77.5 20     841.0  14.6   ``u_input.count[1]`` to ``u_setup...constant[26]``
mask to gate       tile   11      15      -76.6 10     651.1  20.4   ``u_mask.read_bank`` to ``u_stepper.u_bin_gate`` enable
packer             tile   34      46      -74.7 17     819.5  6.4    ``u_packer.trailer_read_index`` to ``u_packer.credits[8]``
distributor, arms  top    404     461     -85.1 15     728.0  77.3   ``u_distributor.hub_data[28]`` to ``g_arm[6].arm_packet[28]``
record return      top    16      23      -78.3 13     913.7  119.9  ``u_tile7`` to ``u_return.g_lane[7].arm_data[28]``
resets             top    1       2       -46.8 16     665.7  103.4  ``u_resets.core_reset_n`` to ``u_distributor.arm_valid[6]``
================== ====== ======= ======= ===== ====== ====== =========================================================

The fabric clock keeps its period, and no ``axi_clk`` end of the top lies
below +20 ps. Capture mode gives the same ends as func mode. Shift mode,
at 10 ns, has none. The crossings keep their bound of one fabric period
and are not moved by the core clock.

The evaluator path is a ripple chain of 16 OA332 and OA222 cells for the
30-bit carry of origin plus offset. The top's worst path is all buffers,
16 of them on the long arm from the hub register to the arm register of
tile 6, of which seven are RVT and two are hold buffers that the Vt
recovery stage left, and its launch clock arrives 65 ps after the
capture clock.

2 Hold at FF
============

No end of either level lies below +10 ps. Hold does not depend on the
period, and the worst ends read as in run 027 (+11.1 ps tile, +17.2 ps
top).

3 Trial layout of the tile at 833.3 ps
======================================

The tile's RTL of release 1.3 was synthesized and laid out again in a
working copy whose constraints set the core period to 833.3 ps, to learn
what synthesis, Vt choice and repair give before any RTL change. Synthesis reported -90.7 ps by its estimate,
all on the reset input's fan-out. After global routing the flow read no
setup miss other than the scan enable's paths to the clock gates'
test inputs, which the flow's own constraints time at the functional
period, and 12.3% of the cells were SLVT.

After detailed routing, timed with the sign-off's extraction, 28 ends lay
below +20 ps and none below zero.

================== ======= ===== ===== ====== ====== =================================================================
Class              Ends<20 Worst Depth Cell   Wire   Worst path
================== ======= ===== ===== ====== ====== =================================================================
setup unit         22      +6.0  26    756.2  5.2    ``u_setup.g_edge[0].g_lane[3].partial[2]`` to ``partial[26]``
encoder            6       +14.4 20    739.9  12.9   ``u_encoder.rows[10]`` to ``u_encoder.step_items[18]``
================== ======= ===== ===== ====== ====== =================================================================

Every other class met +20 ps. The Vt recovery stage refused the layout,
since its setup of +5.9 ps lay under the goal, and wrote nothing.

4 Plan
======

The changes below were planned from these two tables, each with the path
that calls for it and its slack before.

==== =============================================== ============================ =========================================
Item Change                                          Path, slack before           Review
==== =============================================== ============================ =========================================
1    Segment reader of the drainer split into a      raw segment in 19 fabric     yes, drain path
     popping and a building side                     cycles, 16 allowed
2    Setup unit's lane partial sums retimed          setup unit, +6.0 ps (trial)  only if latency changes
3    Encoder's run finder retimed                    encoder, +14.4 ps (trial)    only if latency changes
4    Long arm: repeaters kept at LVT and SLVT,       distributor, -85.1 ps        yes, if a stage is added
     hub and arm clocks balanced, else one more      (baseline)
     stage on the arm
5    Layout extraction brought to the sign-off's     flow against sign-off,       no
                                                     19 to 27 ps (run 026)
6    Gate inputs that share one net in the setup     flat joint inputs, -1.2 ps   no
     unit, removed at their cause
==== =============================================== ============================ =========================================

The evaluators, the stepper, the mask's gate enable, the input and the
packer met +20 ps in the trial layout without an RTL change.

5 Not run
=========

The top was not laid out again in this run, and the baseline of the top
reads the tile's views of release 1.3. The trial tile went no further
than the Vt recovery stage, which stopped it, so it has no views, no
power figure and no sign-off run. The trial's scan enable paths show that
the flow's own mode times ``scan_en`` at the functional period, where the
sign-off's modes hold it constant or time it at 10 ns; the constraints
are to give it the top's scan budget in that mode.

Item 1 went to review before it was built. The findings are rows D1 to D8
of the design review document, section 5, and the change is being
reworked to them.
