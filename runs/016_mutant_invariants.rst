.. ===========================================================================
.. 016_mutant_invariants.rst    Invariants of the four top survivors
.. ===========================================================================

========================
016 Mutant invariants
========================

The four top mutants that survive the mutation check (8, 13, 25 and 101)
act only in states that the design never reaches (Mutant survivors,
section 2). The conditions behind that argument now stand in the RTL as
assertions, so every simulation checks them, and each was proved on its
own module with the interface assumptions written out. The RTL is
otherwise unchanged from the freeze.

1 Assertions
============

Each assertion is a concurrent property inside ``ifndef SYNTHESIS`` and
waits for the first reset, as the earlier RTL assertions do. Synthesis,
the netlists and the mutant draw see none of them. They hold for every
instance, both readers and all eight tiles, which is more than the
mutants need. A bench file bound into the RTL was tried first and refused
by the design check of the sign-off (``bench/inside``).

The table below gives the assertions by mutant.

====== ==================== ================ ===============================================
Mutant Module               Assertion        Condition
====== ==================== ================ ===============================================
8      bin_drainer_issue    table_alone      ``push && !held_table |-> !table_valid``
13     bin_drainer_reader   head_pops        ``state == READER_HEAD |-> pop``
101    bin_drainer_reader   trailer_length   ``state == READER_TAIL && pop |->
                                             request_length == 1``
25     tile_setup           owned_column     a decoded primitive's first owned column
                                             equals the tile number mod 4
25     tile_setup           even_ownership   in an even tile, ownership is the same with
                                             bit 0 of the grid's last column inverted
25     tile_setup           first_column     ``setup_ready |-> first_x`` equals the tile
                                             number mod 4
25     tile_stepper         walk_column      ``valid |-> bin_x == restart_x`` mod 4
25     tile_packer          pack_column      ``trailer_pop |-> bin_x == restart_x`` mod 4
====== ==================== ================ ===============================================

Mutant 25 rests on all five tile assertions together. The clamped last
column is compared only in setup's ownership test and in the last-bin
flags of the walk and the packer, and each of these compares it with one
of the tile's own columns. For an even column x, x <= L and
x <= (L xor 1) agree.

2 Planted faults
================

An equivalent mutant cannot fire its assertion, because it changes a
signal only where the asserted condition fails. Each assertion was
therefore shown to fail on a hand-made fault that breaks its invariant,
in a copy of one RTL file. The following table gives the faults, the run
of the bench in the project's simulator and the failures reported.

==================== ========================================== ========= =============================== ==========
Case                 Change                                     Run       Assertion failures              Bench
==================== ========================================== ========= =============================== ==========
table_flag_lost      the issue stage holds a table entry with   latency   2,236 table_alone               FAIL
                     ``held_table`` low
lane_popped_dropped  a reader may choose a lane popped in the   latency   1,534 head_pops                 FAIL
                     cycle before
trailer_length_stale ``READER_IDLE`` loads the request length   sustained 2 trailer_length                PASS
                     of long segments only
owned_column_shifted setup owns the column after the tile's     sustained 7,048 owned_column, 160         FAIL
                     own                                                  even_ownership, 10,344
                                                                          first_column
walk_restart_shifted the walk restarts its rows one column late sustained 1,232 walk_column               FAIL
pack_half_step       the packer steps two bin columns           sustained 286 pack_column                 FAIL
==================== ========================================== ========= =============================== ==========

The stale trailer length changes no output, because ``READER_TAIL`` still
loads a length of 1, and the bench passes. Only the assertion sees it.

Three faults that were tried first left ``table_alone`` intact in every
run: a sweep that ignores busy readers, a done word that does not wait
for the sweep, and a reader that reports idle with a request pending. The
first entry of a sweep is valid some cycles after the end marker is
taken, and in these runs every beat in flight had been pushed by then.
The bench failed on the first two and passed on the third.

The make targets ``sim-invariants``, ``invariant-faults``,
``formal-invariants`` and ``formal-faults`` repeat the runs of this
record.

3 Proofs
========

The formal front end drops concurrent properties, so each set-up restates
the RTL's assertions as immediate ones in a checker bound into the
module, with the interface assumptions beside them. Helper assertions
make the properties inductive and are proved with them. The table below
gives the assumptions of each set-up.

========== ======================================================================
Set-up     Interface assumptions
========== ======================================================================
reader     start in reset; each lane holds its head word, last flag and segment
           length until the reader or a marker release pops it; a segment has
           at least two words; markers are released only when all four lanes
           show one or while the readers are held; a request is accepted only
           while posted; a chunk is answered only after its request was
           accepted, while the reader is in ``READER_ALLOCATE``
issue      start in reset; beats, one-word records (with their link flag), table
           entries and the done word stay valid until taken; a table entry waits
           only during a sweep; a sweep starts with no beat, record or done word
           valid, and none becomes valid while it runs
tile       start in reset; scan enable low; a constant tile number; the kit's
           clock gate as a latch and an AND, with each clock free
========== ======================================================================

The proofs ran with the SMT back end and Yices. The results are given in
the following table. A cover task of each set-up reached every point
listed, so none of the assumptions is vacuous.

========== ========================================= ======================= ==========
Set-up     Property                                  Result                  Time
========== ========================================= ======================= ==========
reader     head_pops                                 proved, k-induction     1 s
reader     trailer_length                            proved, k-induction     1 s
reader     cover: head pop, trailer pop              reached, steps 3 and 4  1 s
issue      table_alone                               proved, k-induction     1 s
issue      cover: table push, beat before a sweep    reached                 1 s
tile       owned_column, even_ownership,             proved, k-induction     2 s
           first_column
tile       walk_column                               proved, k-induction     1 s
tile       pack_column                               proved, k-induction     1 s
tile       cover: owned primitive in tile 2, walk    reached, steps 19, 35   8 min
           past its first bin, trailer past it       and 11
========== ========================================= ======================= ==========

Every proof fails on the planted fault of its assertion, with a trace
from reset: ``table_alone`` at step 3, ``head_pops`` at step 6,
``owned_column`` at step 1 and ``walk_column`` at step 3. The stale
trailer length and the half step of the packer are caught first by the
helpers ``short_head_length`` (step 3) and ``segment_column`` (step 9).

The proofs settle three of the four mutants under these assumptions.
Mutant 13 changes ``ready_next`` only in a head cycle without a pop, and
mutant 101 changes ``request_length_next`` only at a trailer pop with a
length other than 1. Mutant 25 changes only the clamped last column of
tile 2, whose uses are the comparisons covered above. Mutant 8 changes
``table_taken`` only at a push with ``held_table`` low, and the lists read
it only while a table entry waits. The proof of the issue stage assumes
that the drainer keeps every source quiet through the sweep, which is the
part of the argument that rests on the end marker's conditions in
``bin_drainer_control`` and ``bin_drainer`` and was not proved. The
sign-off's own proofs still end undecided, so all four stay in its draw
as survivors.

========= ================= =================================================
Mutant    Sign-off verdict  Standing
========= ================= =================================================
8         survived          equivalent if the drainer keeps the sweep quiet,
                            which is checked in simulation only
13        survived          proved equivalent under the lane assumptions
25        survived          proved equivalent under the tile assumptions
101       survived          proved equivalent under the lane and list
                            assumptions
========= ================= =================================================

4 Simulation runs
=================

The runs below were made with the assertions in place.

================================================ ======================================
Run                                              Result
================================================ ======================================
sign-off design and bench groups, twelve runs    design 14 of 14, bench 16 of 16, PASS
the twelve runs in Verilator, random start       12 of 12 BENCH PASS, no assertion failed
the twelve runs in the project's simulator       12 of 12 BENCH PASS, no assertion failed
sign-off mutation check                          27 of 30 and 19 of 20 caught, PASS,
                                                 the same four survivors, 712 s
================================================ ======================================

The comments of the stepper's and the packer's assertions were reworded
after the sign-off runs, and the second and third rows were run on the
final text.

5 Open items
============

The drainer-level premises of mutant 8 (the end marker is taken only
with both readers, the list pipes and the bursts idle, and the readers
are held while the lists sweep) have no proof. A bounded check of the
whole drainer from reset would not reach a sweep, because the pointer
clear after reset alone takes 128 cycles, and it was not attempted.

The assertions change the text of five frozen RTL files
(``bin_drainer_issue``, ``bin_drainer_reader``, ``tile_setup``,
``tile_stepper`` and ``tile_packer``). No netlist changes, but the stages
that read these sources and the tile's own sign-off run see new inputs.
