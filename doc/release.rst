.. ===========================================================================
.. release.rst    Release 1.0 of Heartsease-BIN
.. ===========================================================================

=============================
Heartsease-BIN release 1.0
=============================

Release 1.0 delivers the coverage-mask binning unit as the hardened block
``bin_top`` with eight copies of the hardened tile ``bin_tile``, signed off
in ASAP7 at SS, TT and FF in the functional, scan shift and scan capture
modes, with static IR drop within each level's share. It is tagged
``v1.0``, and the README names its commit.

1 Contents
==========

The release holds the sources from which every view is rebuilt, listed in
the table below. No netlist, database, GDS, SPEF or log is committed.

====================== ==========================================================
Folder                 Contents
====================== ==========================================================
``rtl/``               SystemVerilog RTL of both levels, frozen at ``cf5a027``
                       apart from assertions
``tb/``, ``models/``   testbench, reference model and SRAM models
``constraints/``       SDC of each level, serving every mode
``flow/``              floorplan, power grid, placement, clock tree and scan
                       scripts, and the make files of every step
``formal/``            proofs of the invariants behind three equivalent mutants
``signoff/``           sign-off configurations, the locked limits and feed points
``doc/``               specification, interface, design review, integration
                       notes and this release note
``runs/``              run table, records and the sign-off figures
``tools/``             the tool layer and its versions
====================== ==========================================================

``make signoff`` rebuilds both levels from RTL and signs them off, and
``make handoff`` then writes the views that the integrator receives: each
level's routed database and DEF, GDS, LEF, final netlist, SPEF at SS, TT
and FF, Liberty at SS, TT and FF, a stand-alone SDC for every mode and
corner, the drop maps with their hot spots, and a manifest with sizes,
checksums and the commit. The integration notes describe their use.

2 Sign-off
==========

The release stands on run 018, a clean checkout of commit ``fda4c94``
built with ``make signoff`` in 37 minutes, which ended in ``SIGNOFF PASS``
for the tile and then for the top. Between that commit and the release
only documents and the tool layer's README changed, none of which a build
step reads. Run 019 repeated ``make signoff`` and ``make handoff`` on a
clean checkout of the release commit itself and gave the same figures.
Run 018 gives the figures below.

============================== ============== ==============
Figure                         Tile           Top
============================== ============== ==============
setup slack at SS              +41.1 ps       +41.5 ps
hold slack at FF               +11.4 ps       +12.0 ps
static IR drop, worst rail     0.31%          1.77%
share of the IR limit          0.6%           1.8%
power, virus window, TT        8.64 mW        155.1 mW
DRC violations (sampled)       0              0
line and branch coverage       99.4%, 98.1%   99.7%, 98.6%
mutants caught                 30 of 30       27 of 30
============================== ============== ==============

The SRAMs have abstract, typical-only models, so every figure that
involves them, power and drop among them, is an estimate.

3 Known limitations
===================

The items below are open in this release. None of them fails a check of
the sign-off.

- The top's VSS drop is 1.77% against its 1.8% share, at the hub's logic
  between write buffers 4 and 5 (run 018).
- Mutant 8 of the top's draw survives. Its invariant is asserted and
  proved on the issue stage under a drainer-level assumption that has no
  proof (run 016).
- The limits file plans 14,000 cells for the top with a ceiling of twice
  that in its comment, while its setting is read as a ceiling of 42,000.
  The top has 29,907 cells (run 013).
- The drainer issues single-beat bursts with ID 0 and reaches 0.421 beats
  a fabric cycle on raw rows (run 015).
- The kit has no antenna rules and no device-level LVS deck, the sign-off's
  DRC ran on sampled windows (36 of 121 for the tile, 308 of 1,537 for the
  top), and the kit's extraction has one RC set for all three corners.
