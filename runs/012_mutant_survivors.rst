.. ===========================================================================
.. 012_mutant_survivors.rst    Surviving mutants and the edge-tie pass
.. ===========================================================================

========================
012 Mutant survivors
========================

The mutation check of the sign-off passed on both levels, with two
survivors in the tile's draw and four in the top's. Each was read against
the RTL. The two tile mutants change the coverage of samples that lie on
or just beside an edge, which no run produced, and the ``mixed`` run now
kills both. The four top mutants change no output under any input, so
they are reported as equivalent and stay in the draw as survivors.

1 Tile mutants
==============

Both mutants act on edge 2 of a single evaluator. The table below gives
each change and the samples at which it shows.

====== ============================================ ==========================================
Mutant Change                                       Shows at
====== ============================================ ==========================================
4      bit 3 of the edge 2 offset of block row 1,   a sample of row 1 mod 4 and column 0 mod 8
       column 0 stuck at 0                          whose folded edge value is 0 to 7, with
                                                    that offset bit set
16     bit 0 of ``~offset`` stuck at 0 in the carry a sample of row 3 mod 4 and column 6 mod 8
       of block row 3, column 6                     whose folded edge value is exactly -1, with
                                                    an even offset
====== ============================================ ==========================================

The folded value is E for a top or left edge and E - 1 otherwise, so
mutant 16 covers a sample that lies exactly on an edge that is neither.
The edges of the other runs have coefficients near 2,048 or multiples of
256, which spreads the values of nearby samples over thousands of units,
and no run had such a tie.

``mixed`` now ends with a third pass on a 26 by 13 grid with the centred
pattern. Each primitive has one horizontal or vertical edge with a
gradient of -3, -2, 2 or 3 in one of the three slots, the other two edges
open, and steps one unit of C at a time through the first four rows or
columns of a bin. The even gradients put samples exactly on the edge and
the odd ones leave them two units off. A horizontal edge is sent over a
row of four bins in two bin rows, so every tile sees each case, and a
vertical edge over a column of two. The pass holds 264 cases in 396
primitives, then a full primitive over the grid's corner, whose last bin
column 25 belongs to tile 1 (the earlier grids end at columns 31 and 22).

Both mutants now fail ``mixed`` alone, with lines such as the following.

::

    MISMATCH pass 2 bin (0,2) record 15: found 5555555c00400238 00000000fefefefe expected 5555555400400238
    MISMATCH pass 2 bin (0,6) record 15: found 000000d500c00230 0000000040404040 expected 0000001500c00230

2 Top mutants
=============

Each of the four changes a signal only in a state that the design never
reaches. The reasons are given in the table below.

====== ================================= ==============================================
Mutant Change                            Why no output changes
====== ================================= ==============================================
8      ``table_taken`` follows every     The table sweep takes it only while a table
       push of the issue stage           entry waits, and the stage then holds nothing
                                         else. The end marker is taken only when both
                                         readers, the list pipes and the burst count are
                                         idle, every lane then shows the marker, so no
                                         segment starts, and the done word follows the
                                         sweep.
13     reader 0 drops ``ready`` in       The reader enters the state from a select
       ``READER_HEAD`` when no word is   cycle, with ``ready`` set, on a lane whose word
       popped                            was valid the cycle before and was popped in
                                         neither cycle. The buffer's output queue holds
                                         a word until it is popped, so the first head
                                         cycle always pops and leaves the state.
25     tile 2 loads bit 0 of the grid's  The last column is compared only with the
       last column inverted              tile's own columns, which are 2 mod 4. For an
                                         even x, x <= L and x <= L xor 1 agree, so
                                         ownership and the last-bin flags of the walk
                                         and the packer are unchanged.
101    reader 1 keeps its previous       The length is 1 there already. It was set when
       request length for the trailer    the two-word segment was chosen or, with a
       request of a two-word segment     request still pending, is that of the previous
                                         two-word segment, because a longer request is
                                         accepted before its reader leaves
                                         ``READER_ALLOCATE``.
====== ================================= ==============================================

The proofs of the sign-off left all four undecided within their time
limit. As a check of the reasoning, a scratch copy of the testbench bound
a monitor of each condition into the unchanged RTL and ran the twelve runs
with seeds 1 to 31, 372 runs in all. No condition occurred. The table
below counts the events at which each condition was tested (table pushes,
head cycles, trailer pops and primitives offered to the even tiles).

=================================================== ========== ==========
Condition                                           Events     Violations
=================================================== ========== ==========
push of a non-table beat while a table entry waits  111,166    0
``READER_HEAD`` cycle without a pop                 387,595    0
trailer request with a length other than 1          291,391    0
ownership or a last-bin flag in an even tile that   2,485,569  0
depends on bit 0 of the last column
=================================================== ========== ==========

3 Results
=========

The confirming sign-off runs drew the same mutants. Bench times are the
sum of the twelve runs' wall times, measured back to back, and vary by
about 10% with the machine's load.

=============================== ==================== ====================
Figure                          Before               After
=============================== ==================== ====================
tile draw, all                  28 of 30 caught      30 of 30 caught
tile draw, control              20 of 20 caught      20 of 20 caught
top draw, all                   27 of 30 caught      27 of 30 caught
top draw, control               19 of 20 caught      19 of 20 caught
``mixed`` run                   5,579 cycles, 0.28 s 9,434 cycles, 0.47 s
twelve runs                     2.9 s                3.1 s
=============================== ==================== ====================

Every run also passes in the four-state simulator. The four equivalences
rest on the reasoning above and on simulation, not on a proof.
