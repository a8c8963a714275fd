.. ===========================================================================
.. release.rst    Releases of Heartsease-BIN
.. ===========================================================================

=============================
Heartsease-BIN release 1.3.1
=============================

Release 1.3.1 is release 1.3 with four repairs of the top's reset logic.
The ports, outlines, clocks, modes and the tile are unchanged. Run 029
built commit ``da93109`` from a clean checkout, the sign-off command
passed both levels, and every power goal of release 1.3 and every own
check passed.

The repairs are listed below with the behaviour that they remove.

==================================== ==========================================
Repair                               Behaviour removed
==================================== ==========================================
the fabric side lets one cycle pass  a core reset as a segment reaches the
under the hold before it judges its  drainer left a reader inside the segment
idle flag                            after the flush, and the unit hung
``prim_ready`` masked until the      a reset of two cycles opened ``prim_ready``
distributed reset has cleared its    for one cycle, and the packet taken there
register                             was lost
a new pointer-clear request waits    a short reset at the end of a recovery
for the previous acknowledge to      took the old acknowledge, and the fabric
fall, a pending one stays up         side stayed held while ``prim_ready`` was
                                     open
``m_axi_awvalid`` and                both stayed high for two fabric edges
``m_axi_wvalid`` gated by the        after ``axi_rst_n`` fell
``axi_rst_n`` port
==================================== ==========================================

``make bench-reset-defects`` drives each hazard, with the least hold of
two cycles and with resets in the last cycles of a recovery, and it is a
step of ``make signoff`` and of CI. The top's layout is new, and its
figures are given in the README and in run 029. The interface and the
integration notes now also state the rules that the documents had left
open (record credits, pool exhaustion, the pass count, the hold of a
packet before it is taken, the words written in L2 and the clock
ratios). Release 1.2's ECO scripts and patches are back in the tree,
outside the build, and run at its commit ``635fd25``.

=============================
Heartsease-BIN release 1.3
=============================

Release 1.3 is a full-layer respin of the binning unit for power. The
block keeps its function, ports, outlines, clocks and modes, and the done
word's pool fields of release 1.2 are now part of the RTL. Each primitive
goes only to the tiles that own a bin of it, the register banks of both
levels load through clock gates on their load conditions, and a Vt
recovery stage after routing moves cells with slack to a higher Vt. Run 027
built commit ``ebf5514`` from a clean checkout. The sign-off command
passed both levels, and every power goal and every own check passed. Each
earlier release is named by its commit below.

1 Contents
==========

The folders are those of release 1.1 (section 7.1). ``eco/`` is gone,
since the change that it carried is in ``rtl/`` and ``tb/``, and ``tb/``
is the locked testbench that signed off release 1.2. ``make signoff``
rebuilds both levels from RTL through the Vt recovery stage, signs them
off, measures the tile's mixed run and the top's own cells against their
power goals, and runs the project's own checks on the final layouts.
``make handoff`` writes the same views as before, with the Liberty views
now made from the sign-off's extraction.

2 Changes from release 1.2
==========================

Each change is listed below with its reason, which the power report of
release 1.2 gave (run 024), and its unit's power before and after in the
power-virus window at TT, in mW. Figures in parentheses are of the mixed
run. Release 1.3's figures are those of run 026.

================================= ============================================ ================ ================
Change                            Reason (run 024)                             Unit, 1.2        Unit, 1.3
================================= ============================================ ================ ================
tile input register behind four   ``input_data``, 256 flops clocked in every   input 1.19       0.166 (0.066)
gates on ``bc_valid``             cycle                                        (0.463)
setup's slot and lane gates open  setup is 29% of the tile, its lane           setup 2.59       2.35 (0.626)
only on a valid packet, idle      registers open in 56% to 64% of cycles       (1.12)
operands held
packer's job, body, trailer and   its flops on gates open in every cycle       packer 0.880     0.510 (0.184)
record registers on their loads                                                (0.567)
encoder and stepper gates, and    the idle units kept 69% to 87% of their      stepper 0.984    0.878 (0.453),
one write gate above the mask's   virus power in the mixed run                 (0.510), encoder 0.303 (0.091),
32 slot gates                                                                  0.310 (0.127),   0.293 (0.123)
                                                                               mask 0.305
                                                                               (0.131)
the tile's clock tree             the clock pins of the ungated groups         clock tree 1.65  1.31 (0.906)
                                  switched in every cycle                      (1.48)
primitives only to the tiles that every tile registered and decoded all 774    tile 8.817       6.591 (2.785)
own a bin of them, with credits   packets of the virus run, of which it owns   (4.812)
for each tile                     102 (interface change, review rows P1 to P5)
gates on the top's data           8,512 ungated top flops drew 12.8 mW at      distributor      3.76, 3.90,
registers: hub and arms, record   their clock pins                             6.88, return     1.55, 0.97,
return, write buffers, AXI stage                                               5.86, stage      0.30 to 0.34
and slice                                                                      3.00, slice
                                                                               1.49, each write
                                                                               buffer 0.65
the top's clock tree              as above                                     clock tree 6.88  4.59
Vt recovery stage after routing   SLVT was 12% and 8% of the cells and 56%     leakage: tile    0.0565, top
at both levels                    and 52% of the leakage                       0.1222, top      0.0464
                                                                               0.1672
================================= ============================================ ================ ================

The other changes are listed below.

=============================== ===========================================
Change                          Reason
=============================== ===========================================
done-word pool fields in the    release 1.2 carried them as an ECO patch;
RTL, locked testbench           the testbench that signed it off is locked
blank segments in a pool of 0   the interface did not say whether they
never overflow                  overflow (interface, section 3.2)
lanes 1 to 3 of the done beat   they went out unchecked (interface,
specified and checked           section 6.3)
tile outline fixed at           the smaller gated tile had moved it
104.009 um square
timing views from the           the layout tool's extraction put the tile's
sign-off's extraction           input hold constraints up to 5.8 ps short
one spare area a channel and    two clusters in each took the top's spares
one for the strip at the top    to 2.25% of its cells
power goals in ``make signoff`` the release's targets are checked with
                                every sign-off run
flat timing in the sign-off's   the layout tool's joint-input delays and
delay model, with the top's     the flat session's own port references
port references                 missed the goal where the sign-off met it
issue stage's proof covers      both covers were reached only in reset,
after reset, sweep start        and an undriven variable left one
assumption in effect            assumption without effect
=============================== ===========================================

3 Power
=======

The release's power goals are the project's own, measured at TT against
release 1.2 with the same stimulus, windows and SRAM figure. The table
below gives them with run 026's figures.

============================== ========== ========== ======== ====== ======
Goal                           1.2        1.3        Change   Goal   State
============================== ========== ========== ======== ====== ======
tile, mixed run                4.812 mW   2.785 mW   -42.1%   -20%   met
tile, virus window             8.817 mW   6.591 mW   -25.2%   -10%   met
top's own cells, virus window  35.49 mW   23.03 mW   -35.1%   -10%   met
tile leakage                   0.1222 mW  0.0565 mW  -53.7%   -25%   met
top's own leakage              0.1672 mW  0.0464 mW  -72.3%   -25%   met
============================== ========== ========== ======== ====== ======

The whole top draws 127.06 mW against 157.34 mW, of which the SRAMs'
51.30 mW is a fixed estimate. Most of the tile's saving in the mixed run
is in the input register, setup and packer, which had little to do
there, and in the clock tree.

4 Sign-off
==========

The release stands on run 027, ``make signoff`` on a clean checkout of
commit ``ebf5514``, beside the project, in 158 minutes. It ended in
``SIGNOFF PASS`` for the tile and for the top in every mode at SS, TT and
FF, with the lock check passing at both levels, and every own check
passed. The layouts and the sign-off's figures are run 026's
(``e2c4575``) to the last digit, because the commits between change no
RTL, constraint or layout script. They add the tile's reset bench, the
lane gate's proofs and the new reading of flat timing (section 5). The
commits after ``ebf5514`` add the proof and the bench behind the top's
mutants 104 and 8, run 027's record and documents. Run 027 gives the figures
below.

============================== ============== ==============
Figure                         Tile           Top
============================== ============== ==============
setup slack at SS              +25.0 ps       +24.9 ps
hold slack at FF               +11.1 ps       +17.2 ps
flat timing, setup / hold      --             +25.1 / +11.1 ps
static IR drop, worst rail     0.24%          1.38%
power, virus window, TT        6.59 mW        127.06 mW
SLVT share                     3.5%           0.5%
spare cells                    418 (1.5%)     572 (1.86%)
DRC violations (sampled)       0              0
line and branch coverage       99.4%, 98.0%   99.7%, 98.5%
mutants caught                 29 of 30       27 of 30
============================== ============== ==============

``make top-views handoff handoff-check`` then wrote the 46 views of both
levels in the run's checkout, and the check passed. The SRAMs have abstract, typical-only models, so every figure
that involves them, power and drop among them, is an estimate.

5 Known limitations
===================

The items below are open in this release.

- Flat timing judges its goals with each input of a gate timed on its
  own, as the sign-off's timer does, and takes the top's port references
  from the top's sign-off. Run 026 had used the layout tool's default,
  which also times inputs that switch together, and the flat session's
  own mean arrival, and missed its setup goal at two ends of ``u_tile5``
  (-1.2 ps) and at ``m_axi_awaddr`` (+12.9 ps). The default's reading is
  still reported apart, and gives -1.2 ps at those two ends.
- Mutant 102 of the tile is caught by the project's reset bench, mutant
  14 of the top by its delivery bench and mutant 8 of the top by the issue
  stage's own bench, whose change reaches no output of the top. Mutant 27
  of the tile is shown equivalent by two proofs joined by one written
  step, mutant 104 of the top by a proof under the reader proof's
  assumptions, and mutant 13 of the top under written interface
  assumptions (run 016). The sign-off's bench has none of these cases, so
  it still counts them.
- Release 1.2's other limitations (section 6.4) stand, apart from the
  done beat's lanes, blank segments in a pool of 0, the model's
  self-test, the top's hold and its spare count, which this release
  closed.


6 Release 1.2
=============

Release 1.2 delivers the coverage-mask binning unit as the hardened block
``bin_top`` with eight copies of the hardened tile ``bin_tile``, signed off
in ASAP7 at SS, TT and FF in the functional, scan shift and scan capture
modes, with static IR drop within each level's share. Its done word gains
two fields, pool used up and chunks taken, so that the driver can size the
next frame's pool. The change is a metal-only ECO of release 1.1's top on
its spare cells. The tile, the base layers of the top and the frozen RTL of
release 1.1 are unchanged, and the change is carried as patches on them.
Each release is named by its commit: release 1.2 is ``635fd25``, and
the earlier ones are given below. No tag is part of the delivered
repository; a tag ``v1.2`` would mark the release commit.

Release 1.2 is rebuilt from its commit ``635fd25``. The testbench that
signed it off, with the patches of ``eco/`` applied, has since been locked,
and the pool fields have moved into the RTL. The commit's own ``tb/`` is
release 1.1's, so its lock check fails against the present lock, as
release 1.0's does, and its other checks and figures are unchanged.

6.1 Contents
------------

The release holds the sources from which every view is rebuilt. Besides
the folders of release 1.1 (section 7.1), ``eco/`` holds the patches of
the RTL, the reference model and the testbench, which the build applies to
a copy of the sources. ``make signoff`` rebuilds release 1.1's levels, signs
them off, makes and signs off the ECO, and runs the project's own checks
on every final layout. ``make handoff`` then writes release 1.2's views:
the tile's and the ECO's top, each with its routed database and DEF, GDS,
LEF, final netlist, SPEF, Liberty and stand-alone SDC, the drop maps and a
manifest.

6.2 Changes from release 1.1
----------------------------

The changes and their reasons are listed below.

=============================== ===========================================
Change                          Reason
=============================== ===========================================
done word bit 18, pool used up, the driver could not tell how much of its
and bits [30:19], chunks taken  pool a pass used, so it could not size the
                                next frame's pool
the fields written in lane 0    the done word's strobe opens lane 0 alone,
only                            and this keeps the ECO to 13 joins
a metal-only ECO of the top on  the base layers of release 1.1 are
37 spare cells                  released; nothing is added, removed, moved
                                or resized (specification, section 8)
terms formed beside the         a first layout that led those outputs across
allocator's registers and       the hub took setup at SS to +11.0 ps
``held_done``                   (run 022)
patched testbench with five     every pass's done word is checked for both
directed cases                  fields, the wrap at 4,096 chunks included
sign-off configuration          the ECO is signed off against the top's
``bin_top-eco`` with a frozen   locked limits, with its base layers held
table                           to release 1.1's routed layout
steady-state rate in the top's  the sign-off itself now holds the steady
locked limits                   windows to 2,000 cycles a kilobin
=============================== ===========================================

6.3 Sign-off
------------

The release stands on run 023, a clean checkout of the release commit
``635fd25`` built with ``make signoff`` in 65 minutes, which ended in ``SIGNOFF PASS`` for the tile,
for the top of release 1.1 and for the ECO's configuration ``bin_top-eco``,
and passed every own check on the final layouts of the tile and of both
tops. The ECO's frozen check passed on unchanged base layers, placement,
clock tree, pins, pin order, outline and ports. Run 023 gives the figures
below.

============================== ============== ============== ==============
Figure                         Tile           Top, 1.1       Top, ECO
============================== ============== ============== ==============
setup slack at SS              +24.4 ps       +28.3 ps       +28.3 ps
hold slack at FF               +11.4 ps       +10.6 ps       +10.6 ps
flat timing, setup / hold      --             +23.8 / +10.6  +23.8 / +10.6
static IR drop, worst rail     0.32%          1.43%          1.43%
share of the IR limit          0.6%           1.8%           1.8%
power, virus window, TT        8.82 mW        157.3 mW       157.3 mW
spare cells used               0 of 418       0 of 660       37 of 660
cells added, removed, moved    --             --             0, 0, 0
nets routed again              --             --             114
DRC violations (sampled)       0              0              0
line and branch coverage       99.4%, 98.1%   99.7%, 98.6%   99.7%, 98.6%
mutants caught                 30 of 30       27 of 30       27 of 30
============================== ============== ============== ==============

``make eco-views handoff`` then wrote the views of the tile and the ECO's
top and its check passed. The SRAMs have abstract, typical-only models, so
every figure that involves them, power and drop among them, is an
estimate.

6.4 Known limitations
---------------------

The items below are open in this release. None of them fails a check of
the sign-off.

- The top's hold at FF stays at +10.6 ps, on a scan link inside the top
  (``u_return``), against the goal of +10 ps. The ECO did not lower it.
- The bench checks the done word's 8 bytes in lane 0 only. Lanes 1 to 3 of
  that beat go out under a closed strobe and are not checked. A pass with
  a pool size of 0 and only blank segments is not tested, because the
  interface does not say whether such a segment overflows. The reference
  model's self-test was updated and passes in the simulator, but no make
  target runs it.
- The sign-off's DRC samples 308 of the top's 1,537 windows, so not every
  net that the ECO routed again lies in a window that the deck read. The
  router's own rule check and the wiring check found nothing on them.
- The top's spares are 2.2% of its cells; 623 are left after the ECO.
- Mutant 8 survives and mutants 13, 25 and 101 are counted as survivors,
  as in release 1.1; no mutant fell on a line that release 1.2 changed.
- Release 1.1's other limitations (section 7.4) stand, apart from the
  steady-state rate, which the locked limits now hold.

7 Release 1.1
=============

Release 1.1 is commit ``320cf0b``. It carries the spare cells that release
1.2 uses, and its sections follow.

7.1 Contents
------------

The release holds the sources from which every view is rebuilt, listed in
the table below. No netlist, database, GDS, SPEF or log is committed.

====================== ==========================================================
Folder                 Contents
====================== ==========================================================
``rtl/``               SystemVerilog RTL of both levels, frozen at ``cf5a027``
                       apart from assertions
``tb/``, ``models/``   testbench, reference model and SRAM models
``constraints/``       SDC of each level, serving every mode
``flow/``              floorplan, power grid, placement, spare-cell, clock tree
                       and scan scripts, and the make files of every step
``formal/``            proofs of the invariants behind three equivalent mutants
``signoff/``           sign-off configurations, the locked limits and feed points
``doc/``               specification, interface, design review, integration
                       notes and this release note
``runs/``              run table, records and the sign-off figures
``tools/``             the tool layer and its versions
====================== ==========================================================

``make signoff`` rebuilds both levels from RTL, signs them off and runs
the project's own checks on the final layouts. ``make handoff`` then
writes the views that the integrator receives: each level's routed
database and DEF, GDS, LEF, final netlist, SPEF at SS, TT and FF, Liberty
at SS, TT and FF, a stand-alone SDC for every mode and corner, the drop
maps with their hot spots, and a manifest with sizes, checksums and the
commit. The integration notes describe their use.

7.2 Changes from release 1.0
----------------------------

The changes and their reasons are listed below. None of them touches the
RTL, the port budgets, the outlines, the pin sides or the channels.

=============================== ===========================================
Change                          Reason
=============================== ===========================================
spare cells in both levels      a late functional fix can be made in metal
                                alone (specification, section 6.5)
M5 straps at the rows' ends     the rails beside each SRAM ended up to 5 um
beside the SRAMs                past their last via, and set the top's
                                worst drop (VSS 1.77% in 1.0)
cut resistance in the layout    the layout tool read vias as free, so its
tool's extraction               repair saw clock branches up to 18 ps early
hold repair of the primitive    flat timing counts the tiles' registers into
inputs 10 ps under the SDC      the mean clock arrival, which the tree
                                reaches 7 ps early at FF (+3.6 ps in 1.0)
repair after routing held to    the layout tool's extraction lumps long
+30 ps of hold and +40 ps of    clock nets otherwise than the sign-off's,
setup at the top                which read up to 28 ps worse
steady windows in the           the old window lay inside the buffers'
``sustained`` test              slack and did not show that the drainer
                                keeps up
own checks in ``make signoff``  the flat timing, scan shift, reset, Vt,
                                floorplan and spare checks of the final
                                layouts ran by hand before
limits copied from the lock     the planned cells are 25,000 for the tile
                                and 30,000 for the top, allowed 1.5 times
=============================== ===========================================

7.3 Sign-off
------------

The release stands on run 021, a clean checkout of commit ``1c46686``
built with ``make signoff`` in 52 minutes, which ended in ``SIGNOFF PASS``
for the tile and then for the top and passed every own check of the final
layouts. Between that commit and the release only the record of run 021
and documents changed, and ``make signoff`` on a clean checkout of the
release commit ``320cf0b`` passed every step again with the same figures. Run 021 gives the
figures below.

============================== ============== ==============
Figure                         Tile           Top
============================== ============== ==============
setup slack at SS              +24.4 ps       +28.3 ps
hold slack at FF               +11.4 ps       +10.6 ps
flat timing, setup / hold      --             +23.8 / +10.6 ps
static IR drop, worst rail     0.32%          1.43%
share of the IR limit          0.6%           1.8%
power, virus window, TT        8.82 mW        157.3 mW
spare cells                    418 (1.5%)     660 (2.2%)
DRC violations (sampled)       0              0
line and branch coverage       99.4%, 98.1%   99.7%, 98.6%
mutants caught                 30 of 30       27 of 30
============================== ============== ==============

``make handoff`` then wrote the 46 views and its check passed.

The SRAMs have abstract, typical-only models, so every figure that
involves them, power and drop among them, is an estimate.

7.4 Known limitations
---------------------

The items below are open in this release. None of them fails a check of
the sign-off.

- The top's hold at FF is +10.6 ps at sign-off and in flat timing, on a
  scan link inside the top (``u_return``), against the goal of +10 ps. The
  layout tool's extraction spreads the resistance of long clock nets
  otherwise than the sign-off's, so its repair after routing reads hold on
  such links 12 to 15 ps better than the sign-off does. Its margin is
  +30 ps, but it stopped at +10.8 ps in its own figures (run 020).
- The top's VDD drop beside the east side of write buffer 3 fell only from
  1.39% to 1.36% in run 021 (run 020's table), and it is the weakest place
  of that rail after the SRAMs' pins. The first clean trial with spares read 1.507% there, above
  the goal of 1.5% (run 020).
- The top's spares are 660 cells, 2.2% of its own 29,805, a little over
  the 1% to 2% asked, because every area beside an SRAM, in the hub, the
  channels and the strip holds a cluster of 22 cells.
- Mutant 8 of the top's draw survives. Its invariant is asserted in the
  RTL and proved on the issue stage, but the argument also needs a
  drainer-level assumption that has no proof (run 016). Mutants 13, 25 and
  101 are proved equivalent under written interface assumptions, and the
  sign-off still counts them as survivors.
- The sign-off's throughput goal divides by the full-bin time, which a
  slow drainer lengthens too, so that goal alone cannot show a slow
  drainer. The ``sustained`` test's steady windows are therefore normalized
  to the walk time of lane 0's first bins, which fit in an empty buffer.
  In the four-state simulator the raw-bin figure is 16.45 cycles against
  the test's bound of 16.5.
- The drainer issues single-beat bursts with ID 0 and reaches 0.421 beats
  a fabric cycle; a workload of raw rows fills the write buffers, as the
  specification expects.
- Release 1.0 builds from its commit, but its limits files are those of
  that time, so its lock check fails against the present locked limits.
- The kit has no antenna rules and no device-level LVS deck, and the
  sign-off's DRC sampled windows of each layout (36 of 121 for the tile, 308 of 1,537 for the top). The kit's
  extraction has one RC set, so the SPEF of the three corners are the same
  file.

8 Release 1.0
=============

Release 1.0 is commit ``c1b2c03``. It stands on run 018,
a clean checkout of commit ``fda4c94``, and run 019 repeated its sign-off
on the release commit with the same figures: setup +41.1 ps (tile) and
+41.5 ps (top) at SS, hold +11.4 ps and +12.0 ps at FF, and a worst drop
of 0.31% and 1.77%. It carries no spare cells. Its limits files hold the
settings of that time, so its lock check fails against the present lock.
