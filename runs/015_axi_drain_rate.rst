.. ===========================================================================
.. 015_axi_drain_rate.rst    Drain rate of the AXI write master on raw rows
.. ===========================================================================

=====================
015 AXI drain rate
=====================

The bandwidth budget gave the AXI port's capacity as one beat a fabric
cycle, but the rate that the drainer reaches had not been measured. The
testbench now has a ``drain`` test, which the sign-off runs behind
``sustained`` as ``test=sustained,drain``. On a workload of raw rows, with
the L2 ready in every cycle, the drainer accepted 0.421 W beats a fabric
cycle, 42% of the port. The RTL is that of the freeze.

1 Measurement
=============

The test starts a pass on the 32 x 16 grid with the jitter pattern and
sends 640 primitives, one for each bin of each tile in turn, each of which
makes every row of its bin raw. Every segment is ten words, which become a
record of nine. The tiles produce such segments about four times as fast
as the drainer takes them, so the write buffers fill and stay full. The L2
model offers ``awready`` and ``wready`` in every cycle and returns each
response in the cycle after its beat.

The SRAM model of each write buffer counts the words written and now also
the words fetched on the fabric side. A lane is loaded when 20
or more of its words are written but not fetched. At most 9 of those can
belong to a segment still being written, so a loaded lane always holds a
whole segment. The window runs from the first to the last fabric edge at
which all eight lanes are loaded, and all lanes were loaded at every edge
inside it. W beats, their words and AW handshakes are counted at the port.
The sign-off run printed these lines.

.. code-block:: text

   INFO: drain window of 5835 fabric cycles from cycle 102 of the watch, all lanes loaded at 5835 of its edges
   INFO: drain 2457 W beats, 2457 AW bursts, 5528 words (2.25 a beat), 2689 beats in the whole pass
   INFO: drain idle W runs of 1, 2, 3 and 4 or more cycles: 255 52 308 307
   INFO: drain 0.4211 W beats and 0.4211 AW bursts a fabric cycle, 2.375 fabric cycles a beat
   FIGURE drain_beats_per_kcycle 421.1
   FIGURE drain_bursts_per_kcycle 421.1
   FIGURE drain_cycles_per_kbeat 2374.8

The figures are given per thousand so that they keep their precision in
the sign-off report, where they appear as ``bench_drain_*``. The result
against the budget is given below.

=========================== ================ ==================
Figure                      Budget           Measured
=========================== ================ ==================
W beats a fabric cycle      1 (capacity)     0.421
AW bursts a fabric cycle    1 (capacity)     0.421
fabric cycles a beat        1                2.37
record words a beat         up to 4          2.25
W data at 1.2 GHz           307 Gb/s         129 Gb/s
record words at 1.2 GHz     307 Gb/s         72.8 Gb/s
=========================== ================ ==================

The same test in the simulator (``make drain-bench``) gave 0.4211 beats a
cycle over a window of 5,835 cycles, so both simulators agree.

2 Where the cycles go
=====================

The port is never the limit. Each reader serves four lanes and takes one
segment at a time, so the rate is that of two readers working side by
side. Counters bound into the readers and pointer pipes, in the
simulator's run only, gave the cycles of each reader state while all lanes
were loaded. Both readers took 307 segments in 5,836 cycles and sent 1,229
beats. The cycles of one raw segment are given below.

==================================================== ======
Step                                                 Cycles
==================================================== ======
segment selection (idle)                             1
header word taken (head)                             1
pointer read, capture, merge and write, result       4
payload and trailer words taken (body)               9
body with ``ready`` low, a word parked for the beat  2
word 0 sent in a beat of its own (finish)            2
total                                                19
==================================================== ======

Word 0 carries the header with the trailer's kinds merged in, so it can
go out only after the trailer is read. By then its first beat has left,
and word 0 takes a fourth beat. A record of nine words therefore costs 4
beats and 19 cycles in a reader, and the two readers give 2 x 4 / 19 =
0.421 beats a cycle, as measured.

Each pointer pipe spent 3 of every 19 cycles on an update (read, wait,
update) and was idle for the rest, so the SRAMs have room. The update lies
in series with every segment because a reader waits for its chunk before
the body starts, and the next segment is not selected until word 0 is in
the beat register. The 9 cycles that move words are 47% of a reader's time.

3 Floor and planted fault
=========================

The test fails when its window is shorter than 1,000 cycles, when no beat
is seen in it, or when the rate falls below 0.415 beats a cycle. The floor
lies between 8/19 = 0.421 and 4/19 + 4/20 = 0.411, so one more cycle a
segment in either reader fails it. The check was run on a copy of the RTL
that keeps at most two bursts outstanding (``OUTSTANDING_LIMIT`` of the
issue stage set to 2, ``make drain-fault``), and the test failed for that
reason alone.

.. code-block:: text

   INFO: drain 0.3333 W beats and 0.3333 AW bursts a fabric cycle, 3.000 fabric cycles a beat
   ERROR at 7142.690 ns: drain: 0.3333 W beats a fabric cycle, below the floor of 0.415
   BENCH FAIL (1 errors, 1 passes checked)

The eleven other runs print what they printed before, line for line, and
``sustained`` prints the same lines ahead of the drain test's.

4 Not checked
=============

The rate was measured for raw segments only, which start at word 0 or 9
of their chunk. A record whose word 0 falls on the last word of a beat
takes 3 beats, and one that crosses a chunk adds a link word, so other
workloads give other rates. Full bins, which make one-word records on the
pointer pipes' own path, were not measured, nor was an L2 that withholds
ready or delays its responses. The budget's need of 1.33 beats a fabric
cycle for raw bins counts 3 beats a raw bin, where the drainer sends 4.
