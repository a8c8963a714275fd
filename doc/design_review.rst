.. ===========================================================================
.. design_review.rst    Findings against the plan and their cover
.. ===========================================================================

=============================
Heartsease-BIN design review
=============================

The plan was reviewed twice against the requirements by readers who had no
part in it. Each finding below is a concrete case that failed on the plan,
its severity, the change made to the plan or the reason for none, and the
testbench run or layout run that covers it. Runs are named by their
``+test=`` argument of the top-level testbench.

1 First review
==============

The findings of the first review are listed in the table below.

==== ============================================== ======== ============================================== ==========================
Id   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==========================
R1   After a header the drainer cannot tell a       high     ``rec_last`` marks the trailer, and a          ``mixed``
     trailer from payload, because the stream and            16-entry FIFO of segment lengths beside each
     buffer carry no framing.                                buffer crosses by Gray pointer.
R2   The next bin's header leaves before the        high     The packer holds a header in a register        ``mixed``, ``sustained``
     previous bin's trailer, so segments                     until the previous trailer has gone.
     interleave in the buffer.
R3   An end of pass right after a full-screen       high     End of pass and fabric-side configuration      ``end_after_full``,
     primitive reaches the fabric side before the            travel in band as marker segments, applied     ``pool_change``
     pass's records, and a pool change misplaces             when all eight lanes reach them.
     buffered records.
R4   A fabric reset alone in the middle of a burst  high     ``axi_rst_n`` is the AXI interface reset       ``axi_reset``
     leaves L2 expecting beats that never come.              shared with L2, and it resets the core side
                                                             through a synchronizer.
R5   A core reset alone moves the write pointer     high     The core reset leaves the buffer pointers      ``core_reset``
     by many Gray codes at once, so stale words              alone. The fabric side drains issued bursts
     are drained.                                            and clears both pointers by handshake.
R6   ``prim_ready`` is still high at the first      high     Both resets are synchronized on assertion      ready assertion in every
     edge after reset, so a packet is accepted               and release, all flops reset synchronously,    run; ``core_reset``,
     and lost.                                               and both ready outputs are gated by the        ``axi_reset``
                                                             synchronized reset.
R7   More than 32 evaluators gains nothing, and     high     ``EVALUATORS`` is 16, 32 or 48, blocks are 8   ``sustained``
     most counts do not tile a bin.                          samples wide, and throughput is normalized
                                                             to the cycles of a full bin.
R8   Two updates of a shared pointer word one       medium   A second update of a word waits until the      ``collision``
     cycle apart overwrite each other.                       first is written.
R9   The AXI outputs seemed to miss their budget    medium   None, because budgets count from the mean      placed timing of
     once clock insertion is charged.                        arrival, and the port flops are LVT beside     ``m_axi_*`` at SS
                                                             their pins.
R10  ``prim_*`` on the long arm's east edge needs   medium   The stream enters on the notch's south edge    floorplan check in CI
     horizontal layers that the tiles block.                 on M5, next to the inner corner.               (pin sides)
R11  The tile's unit estimates do not hold.         medium   Fixed sample offsets, a FIFO sized to the      first synthesis, cells
                                                             credit loop, and the first synthesis sets      per unit in the run
                                                             ``EVALUATORS``.                                records
R12  SRAM inputs need about 50 ps of hold, which    low      ``wmask_in`` is tied high and room for hold    fast-corner hold at the
     puts many hold buffers at the inner corner.             buffers is kept at the macros' west edges.     first routed top
R13  The sign-off adds 5 mW to a write buffer's     medium   The power analysis reads copies of the SRAM    the top's power report,
     own placeholder power of about 6 mW.                    views without the placeholder internal         each SRAM about 5.1 mW
                                                             power.
==== ============================================== ======== ============================================== ==========================

2 Second review
===============

The cases of the second review are listed below. Each held for the plan as
it then stood.

==== ============================================== ======== ============================================== ==========================
Id   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==========================
S1   With L2 stalled and full bins arriving, the    high     Each record credit reserves one word and one   ``stalls``
     16-entry length FIFO fills while the tile               length entry, and a word without ``rec_last``
     still holds word credits, so segment 17 is              gives its entry back.
     lost.
S2   List pointers of a pass ended by a reset       high     Every pointer SRAM word is cleared after a     ``core_reset``,
     survive in the SRAM, so the next pass                   reset of either side and after the table of    ``axi_reset``
     appends to chunks that it later hands out               each pass is read; the drainer waits until
     again.                                                  the clearing is done.
S3   After a fabric reset the rest of the           medium   After any reset, primitive and end packets     ``axi_reset``
     interrupted pass is processed with reset                are discarded until a start packet. An
     configuration, and a done word reports a                interrupted pass writes no done word, and
     clean pass.                                             configuration must be sent again.
S4   A core reset zeroes segment lengths that the   high     The length entries are kept out of the core    ``core_reset``
     fabric side still reads, so a burst never               reset, like the buffer pointers, until the
     ends and ``prim_ready`` stays low.                      pointer-clear handshake has finished.
S5   The sample pattern is undefined for 16 or      medium   The offset is defined by the sample's          ``mixed`` (non-uniform
     48 evaluators.                                          position in the bin, for every evaluator       pattern)
                                                             count.
==== ============================================== ======== ============================================== ==========================

3 Changes after the reviews
===========================

The changes below altered the plan after the reviews. C1 was reviewed in
the same way. C2 follows from the worst paths of the signed-off top.

==== ============================================== ======== ============================================== ==========================
Id   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==========================
C1   The first synthesis gives a tile about         high     A tile has eight chains (ports 8t to 8t+7),    floorplan and scan check
     11,100 flops, so four chains would each hold            each at most 1,500 flops. The top's own        in CI (chain count and
     about 2,800, against the limit of 1,500                 chains move to ports 64 to 71.                 length)
     flops (15 us of shift).
C2   With both clocks entering on the hub's south   medium   Both clocks enter on M4 on the long arm's      run 017, sign-off of both
     edge, the trees reach the slice 520 um away,            inner edge in the middle channel, beside       levels at SS and FF
     insertion is 460 to 600 ps and mostly                   ``axi_rst_n``, about 440 um from the farthest
     unshared under the derate, and the top closes           register of either clock.
     setup at SS by only 6.8 ps.
==== ============================================== ======== ============================================== ==========================

4 Release 1.3 delivery and clock gates
======================================

The delivery of primitives to their owning tiles changes the interface
between the distributor and the tiles, and the new clock gates change the
top's clock structure. Both were reviewed in the same way, from the
specification and the change alone. The findings are listed below. No
case gave a wrong output or a hang. The ownership rule was worked by hand
for eleven ranges (grid edges, empty ranges, first x of 29 to 31), and the
credits for a tile that runs out while others do not, with no fault found.

==== ============================================== ======== ============================================== ==========================
Id   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==========================
P1   The arm gates' enable ``hub_valid[t]`` and     medium   None needed. The enables were timed against    ``make top-gate-enables``
     the record hub gates' enable                            each gate's own clock pin on the signed-off    on run 025: arm gates
     ``arm_valid[t]`` cross up to 350 um of the              layout.                                        +349 ps or more, hub
     long arm, with less margin than the data                                                               gates +520 ps or more
     paths that crossed it before.                                                                          at SS
P2   The AXI stage's and slice's gates take         medium   None needed, as P1. The enables stay as        ``make top-gate-enables``
     ``offer_valid`` and the stage's valid, which            changed.                                       on run 025: stage gates
     the earlier design kept off the gates.                                                                 +153.7 and +174.0 ps,
                                                                                                            slice skid gates +275.6
                                                                                                            ps or more at SS
P3   A different interleaving of the lanes can      medium   The interface now says which results depend    every bench run (lists
     change the chunk in which a list starts and,            on the drainer's order (section 6.1) and       checked bin by bin
     in a pass that overflows, the records that              which do not. The specification lists the      against the model)
     are dropped, while the documents said the               port-visible differences from release 1.2.
     lists were unchanged.
P4   A reset that takes effect while an arm gate    low      The interface allows ``bc_data`` to change in  none needed; no function
     is open loads ``bc_data`` with ``bc_valid``             the cycle in which a reset takes effect.       reads it
     low.
P5   "Every packet that is not a primitive"         low      Reworded to every kept packet; the gated       none needed
     includes packets that ``bin_input`` drops,              registers are described as loading on their
     and "load only with valid data" is inexact.             load condition.
==== ============================================== ======== ============================================== ==========================

5 Release 1.4 segment reader
============================

Release 1.4 raises the core clock to 1.2 GHz, and a fabric reader must
then read one lane's raw segment in fewer than 16 fabric cycles, against
19 in release 1.3 (run 028). The change reviewed splits the reader into a
popping side and a building side joined by a six-word FIFO, with one
allocation slot. A reader who had no part in it was given the
specification and the change only. Its findings are listed below. The
change has not landed, so no row is covered yet, and the last column
names the test that is to cover it.

==== ============================================== ======== ============================================== ==========================
Id   Failing case                                   Severity Fix                                            To be covered by
==== ============================================== ======== ============================================== ==========================
D1   The slot alone holds the header. Freed when    high     A building-side context (header, payload       two long segments of two
     the answer is taken, the next segment's                 count, chunk, word, link and drop), loaded     lanes of one reader, W
     header overwrites it before word 0 of the               from the slot as the answer is taken.          held low, word 0 checked
     previous one is formed; kept busy, a                                                                   against its segment
     segment takes 15 to 16 cycles.
D2   A two-word segment has no path through the     high     The path is stated: word 0 of a two-word       raw, full and raw segments
     split reader. Its words would be taken as               segment is formed on the popping side and      in one lane and across the
     the next long segment's payload, and the                passes the FIFO as one entry of its own kind;  lanes of one reader, with
     marker's empty test misses its allocation.              an allocation of any kind keeps the reader     stalls and pool overflow
                                                             busy.
D3   The core-side reset's drain, which keys on     high     One empty condition (FIFO, slot, context,      core reset at every cycle
     the reader's state, can start the pointer               build and output registers, no request         offset across a long
     clear while beats and a pointer update are              posted or answer pending) for markers and      segment with W held low
     still inside the reader.                                for that drain.
D4   The building side needs 11 cycles at best      medium   The output register loads in its push cycle,   drain-bench profile of the
     and 12 behind a link word, and cycles lost              or word 0's beat has its own register.         building side
     at the shared issue stage are not regained.
D5   A reader with one raw lane and three lanes     medium   The requirement is stated per reader for that  sustained test with one raw
     of full bins needs 20 fabric cycles for 16              mix, and the idle step overlaps the last pop.  lane a reader, the rest
     core cycles of walk.                                                                                   full
D6   The budget table of section 5.2 is not         low      Section 5.2 and the clock table of section     document check against
     recomputed for equal clocks (0.125 words,               4.1 are renewed with the grade.                drain-bench
     0.5 and 1.5 beats, 0.5 pointer accesses a
     fabric cycle).
D7   The release 1.3 figures quoted at the two      low      Each figure names its run and period.          sustained at both periods
     periods do not scale with each other.
D8   The proof's list assumption admits no short    low      Each answer matches the oldest accepted        formal covers and a
     answer and does not say one answer a                    request of its pipe exactly once.              vacuity check
     request, in order.
==== ============================================== ======== ============================================== ==========================

The reader also listed decisions the change leaves open: the flop count
of the new registers against the scan chains' length, clock gates for the
FIFO and build registers, and the rate of segments of three to five words
behind a single slot.
