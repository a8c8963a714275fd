.. ===========================================================================
.. 030_grade_1_2_trial.rst    Trial layouts of both levels at 833.3 ps
.. ===========================================================================

=============================================
030 Trial layouts of both levels at 833.3 ps
=============================================

Both levels were laid out at a core period of 833.3 ps in a working copy,
so that the grade's remaining work could be judged on routed layouts. The
copy held RTL and flow changes that are not in the repository yet:

- the setup unit's sums cut into parts of 8 to 10 bits with registered
  carries, and one-hot pointers in the tile input
- the encoder's run finder rebuilt as a merge tree
- the drainer's segment reader split into a lane side and a beat side
- routed timing in the flow extracted by OpenROAD with the kit's rules
- the core period of 833.3 ps in both SDC files, and the tile's scan enable
  given the top's 40% scan budget in the flow's own mode

Each level ran to its Vt recovery stage, whose first report times the
routed layout with the sign-off's extraction. No sign-off run was made.

1 Results
=========

The slack with the sign-off's extraction is given below, in ps.

======================= ============= ============= =====================
Layout                  Setup at SS   Hold at FF    Ends under 12 ps hold
======================= ============= ============= =====================
tile, routed            +30.2         +11.5         13
tile, after Vt stage    +25.0         +11.7         7
top, hold margin 18     +32.7         +3.8          454
top, hold margin 13     +35.9         +9.3          21
top, hold margin 15     +34.4         +8.9          23
======================= ============= ============= =====================

The tile meets both goals at 2.6% SLVT. The top's long arm, which read
-85.1 ps when release 1.3's layout was timed at 833.3 ps (run 028), meets
setup once the flow repairs it at that period, so it needs no new stage.

2 Top hold
==========

Every top end under the hold guard is a scan link, a flop's output into
the next flop's scan input with no gate between, in the distributor and
arms, the drainer, the write buffers and the lists. The routed repair
with a hold margin of 18 ps put 10,229 hold buffers on 6,410 ends, and
the round was undone because it cost more than it won, which left 7.0 ps
in the repair's view. Margins of 13 and 15 ps were kept, but the repair
reads hold 5 to 6 ps better than the sign-off, and the hook's own check
(13.8 ps) judges hold with every corner loaded in one session. The next
step is to judge and repair hold at FF with that corner alone.

3 Not run
=========

No sign-off, power, flat timing or scan check ran on these layouts. The
top's fabric-clock scan chains exceed the 1,500-flop limit with the new
reader, which this trial did not judge.
