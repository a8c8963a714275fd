.. ===========================================================================
.. 014_tile_power_by_unit.rst    Tile power by unit, hot spots and workloads
.. ===========================================================================

==========================================
014 Tile power by unit and by workload
==========================================

The specification (section 6.2) gives the tile a denser grid over the
evaluator array, because the evaluators were expected to draw the most
current. The drop maps of the passing sign-off (run 010) show the
evaluator region with the lowest drop of the tile, and the worst points
at leaf clock buffers over the mask banks and the packer.
This record splits the tile's virus power by unit and by place to explain
that, compares the virus with the other full-rate runs of the bench, and
bounds the raw rows that a primitive can make. No layout was changed. The
layout, netlist and RTL are those of the routed tile of run 008.

1 Method
========

The sign-off writes the power of every instance of its workload
(``power/instances.tsv``). ``scripts/unit_power.py`` sums these by unit
and reads the routed DEF for each cell's place and the kit's LEF for its
size. A cell that synthesis made belongs to the unit in its name. Cells
that the layout added are placed by connection, as listed below.

=============================== ============================================
Cells                           Unit
=============================== ============================================
buffers, inverters and clock    clock tree, when reached from ``core_clk``
gates on the clock network      through buffers, inverters and gates
fill, decap and tap cells       fill/tap, by their LEF class
repair, hold and port buffers   the unit of the synthesized logic that
                                drives them, through other added cells
remapped gates fed by several   the unit that they feed, else the one
units                           common to drivers and loads
buffers of a port that reaches  tile level, with the reset and tile number
several units (``scan_en``)     registers of ``bin_tile`` itself
=============================== ============================================

The script stops on a line of the power table that it cannot read, on an
instance missing from either input, and on any cell that these rules
leave without a unit. ``make unit-power-faults`` plants two such faults,
a row of the table cut short (row 1000) and a spare buffer on no net, and
each must end the script with its own line.

Density is given two ways. Over cell area it is the unit's power divided
by the area of its own cells. Over its region it is all the power in the
5.4 um squares (one strap pitch) in which the unit has the most cell area,
divided by their area. The region figure counts the clock and other
cells that stand among the unit's own, which is what the rails feel.

2 Power by unit
===============

The table below is the virus window of tile sign-off run 3 (run 010),
8.628 mW over 296.4 ns, as ``make unit-power`` gives it. The clock tree's
1.506 mW equals the sign-off's own clock figure.

============== ======= ======== ====== ========= ========== ========= ============
Unit           Cells   Power    Share  Cell      Density    Region    Density
                       (mW)     (%)    area      (cells,    (um2)     (region,
                                       (um2)     mW/mm2)              mW/mm2)
============== ======= ======== ====== ========= ========== ========= ============
setup          16,223  2.605    30.2   2,597.6   1,003      3,994.9   838
clock tree     556     1.506    17.5   115.6     13,029     --        --
input          7,289   1.193    13.8   1,124.2   1,062      1,895.4   690
stepper        2,963   0.974    11.3   462.6     2,104      787.3     887
packer         2,314   0.867    10.0   428.4     2,024      729.0     1,685
evaluators     7,556   0.841    9.8    1,599.2   526        2,536.9   470
encoder        1,266   0.312    3.6    140.3     2,226      233.3     1,354
mask           2,527   0.310    3.6    521.5     594        699.8     768
tile level     565     0.020    0.2    61.7      330        --        --
fill/tap       38,066  0.000    0.0    3,315.7   0          --        --
tile           79,325  8.628    100.0  10,366.7  --         10,817.9  798
============== ======= ======== ====== ========= ========== ========= ============

The floorplan's evaluator region, the box that the denser straps cover,
holds 0.800 mW in 2,404.2 um2, of which the evaluators draw 97%. That is
333 mW/mm2, against 931 mW/mm2 over the rest of the die.

3 Why the evaluator region is quiet
===================================

The evaluators are the largest block of cells after setup, but little of
them switches. Their 2,880 flops hold the sample offsets of the current
primitive behind one clock gate (``u_offsets_gate``), which opens once a
primitive, so their clock pins are still for 15 of the 16 cycles of a bin.
The 96 sign tests are one carry compare each on the block origin, and
their outputs go straight to the mask without a register. The unit's
power is therefore 526 mW/mm2 of its cell area, the lowest of any unit,
and its region's 470 mW/mm2 is 59% of the tile's mean of 798 mW/mm2.

The region also gets more grid than the rest. The band of the evaluator
region carries a second set of M6 straps between the regular ones, so the
top's M7 straps land on twice as many pins there. Of the 224 feed points
of each rail, 136 lie in the band's 45.7 um of height and 88 in the other
56.1 um (2.98 against 1.57 points a um). The drop at the pins follows, as
the table below gives from the sign-off's voltage tables.

====================== ================= =================
Pins                   VDD drop (mV)     VSS drop (mV)
                       mean / worst      mean / worst
====================== ================= =================
evaluator region       0.109 / 1.416     0.102 / 1.528
rest of the tile       0.339 / 2.142     0.347 / 2.166
====================== ================= =================

4 Why the clock buffers are hot
===============================

The M1 and M2 rails carry each cell's current to the nearest M5 strap,
5.4 um away at most, and the worst pins of the tile are those of the rail
segments that carry the most power. The clock tree draws 17.5% of the
tile's power from 1.1% of its cell area, 13,029 mW/mm2, and a leaf buffer
(``BUFx12f``, 0.97 um wide) draws 0.025 to 0.03 mW, as much as 120 to 140
logic cells of the tile's mean. The rail segments between two M5 straps
that carry the most power each hold one such buffer, as listed below.

=================== ================================= ========= =========================
Rail segment (um)   Largest cell                      Segment   Loads of that cell
                                                      (mW)
=================== ================================= ========= =========================
y 57.51, x 21.9     ``clkbuf_0_u_stepper__0658_``     0.0306    6 BUFx4f and 2 BUFx6f of
to 27.3                                                         the stepper's gated tree
y 52.65, x 86.7     ``clkbuf_leaf_17_core_clk``       0.0303    7 of the mask's 32 slot
to 92.1                                                         gates (ICGx5p33 to ICGx8)
y 55.89, x 21.9     ``clkbuf_leaf_2_core_clk``        0.0264    6 ICGx2 and 1 ICGx3 of
to 27.3                                                         setup, 1 BUFx6f
y 12.69, x 86.7     ``clkbuf_leaf_12_core_clk``       0.0260    6 BUFx4f and 4 gates of
to 92.1                                                         the packer
=================== ================================= ========= =========================

The worst segment inside the evaluator region carries 0.0030 mW, and the
mean there is 0.0005 mW, against 0.0014 mW elsewhere. The two worst pins
of the sign-off are ``clkbuf_leaf_17_core_clk`` for VDD (2.14 mV, over the
mask banks) and ``clkbuf_leaf_12_core_clk`` for VSS (2.17 mV, beside the
packer). Each mask slot has its own gate, whose clock pin switches every
cycle whether the slot is written or not, and the layout sized
these gates up to ICGx8 and their leaf buffers to ``BUFx12f``. The 32 mask
gates draw 0.042 mW, and the mask's region draws 0.211 of its 0.538 mW in
clock cells (39%), the largest clock share of any unit region. The drop
at these points is 0.31% of the supply, half the tile's 0.6% limit.

5 Workloads
===========

The virus was set against the bench's other full-rate runs with
configurations under ``signoff/power_workloads``. Each includes the
locked limits and the tile's feed points unchanged, names its workload
and window, and was run alone with ``--only power`` (``make
workload-power WORKLOAD=NAME``). The ``sustained`` window is its raw-bin
pass, while lanes 0 and 1 each take one dense primitive a bin, and is as
long as the virus window. The ``mixed`` run has no full-rate stretch, so
its whole run is taken.

================== ==================== ======== ======== ======== ============
Run                Window (ns)          Power    Clock    Setup    Mask and
                                        (mW)     (mW)     (mW)     encoder (mW)
================== ==================== ======== ======== ======== ============
virus (run 010)    203.1 to 499.5       8.628    1.506    2.605    0.622
virus              203.1 to 499.5       8.628    1.506    2.605    0.622
sustained          2,400 to 2,696.4     7.608    1.433    2.228    0.745
mixed              whole run, 8,906.3   4.637    1.337    1.129    0.262
virus_raw          203.1 to 503.3       8.402    1.508    2.523    0.620
================== ==================== ======== ======== ======== ============

The second virus row repeats the sign-off's run through these settings
and gives the same figures to the last digit, so the settings lose
nothing of the tile's own configuration. The virus draws the most of the
workloads. In the ``sustained`` window the mask and encoder draw more,
because 15 of the 16 rows of a dense bin make an item, but input and
setup draw less. Only two lanes take bins there, so a packet reaches the
tiles every eight cycles instead of every two, and every tile registers
and decodes each broadcast packet.
The ``mixed`` run averages 4.637 mW, 54% of the virus, and its clock tree
draws almost as much as under the virus (1.337 against 1.506 mW), because
the ungated part of the tree and the clock pins of the gates switch in
every cycle.

6 Raw rows per primitive and bin
================================

The virus gives 6.2 raw rows a bin (``bench_virus_raw_rows_per_bin``).
The row encoding allows all 16 rows of a bin to be raw, but the coverage
of one triangle does not. Along a straight row a convex region covers one
run. Extra runs come only from the sample pattern, whose y offsets spread
the samples of a row over 3/4 of a sample. The x offsets are below one
sample and keep the samples in column order.

An edge of slope s (rows per column) can put samples of a row on both of
its sides only where it lies inside that 3/4-sample band, which is about
0.75 (1/s + 1) columns long, and it meets the next row 1/s columns further
on. On its own it makes a row raw only when that stretch holds six
columns, the shortest stretch in which a covered side and three separate
samples make four runs. So 1/s is at least 7, and the stretches of
successive rows are at least 7 columns apart, which fits four rows into
32 columns (3 x 7 + 6 = 27, while 4 x 7 + 6 = 34). Each column meets the
boundary of a triangle at most twice, on the lower and on the upper side,
so a triangle makes at most four raw rows on each side, eight a bin.
Rows that both sides cross can add runs from each, but they take their
columns from the same budget of 32 on each side, and no arrangement that
was tried went beyond eight. This is an argument and a search, not a
proof.

The virus's sliver lines are those that leave three or more raw rows in
their half of the bin (slopes of 29 to 32 in 256), drawn at random, so it
reaches 6.2 on average. Of those lines, 22 of the 163 lower and 7 of the
182 upper lines of orientation 0 leave four raw rows in their half (7 of
174 and 22 of 166 in orientation 1), and any pair of them gives exactly
eight. A model of the coverage rule written for this record (the
reference's sign test, row kinds and jitter pattern) gives 6.17 for the virus's mix of lines and 8.00 for the four-row lines
alone. Hill climbing over the three edges from 400 random triangles under
the jitter pattern found at most 7, and over edges and patterns together
(40 starts) at most 6.

The bench has a new run, ``virus_raw``, that keeps only the four-row
lines and otherwise repeats the virus with the same window rule and
figure names. On the routed netlist it gives 8.00 raw rows a bin, as the
model does, but 6.00 record words a bin against the virus's 6.49, because
the four-row lines leave fewer rows with an item. It draws 8.402 mW, 2.6%
less than the virus (section 5). Encoder, mask and clock draw the same,
and setup, stepper and evaluators draw less, probably because the
primitives are drawn from 7 to 22 lines of each kind instead of 163 to
182 and vary less from one to the next. More raw rows therefore do not make more
tile power, and the virus stays the worst workload found.

The drop was then taken under both runs on the same routed tile, each in
a configuration of its own (``signoff/power_workloads``, groups power and
ir). The table below gives the worst point of each rail.

============ ========= ========================================= =========================================
Run          Power     VDD                                       VSS
============ ========= ========================================= =========================================
virus        8.628 mW  0.306% at ``clkbuf_leaf_17_core_clk``     0.309% at ``clkbuf_leaf_12_core_clk``
virus_raw    8.402 mW  0.306% at ``clkbuf_leaf_17_core_clk``     0.303% at ``clkbuf_leaf_12_core_clk``
============ ========= ========================================= =========================================

The stimulus with the most raw rows does not raise the drop, because the
worst points sit at leaf clock buffers whose current does not depend on
the coverage. The sign-off's virus therefore stays the one of section 5,
which draws the most current, and the top's drop was not taken again
under ``virus_raw``.

7 Not checked here
==================

Power is from a run without cell delays, so glitches are not counted.
Static drop says nothing of the dynamic drop at the clock edges, which
this record does not estimate. Power was taken on ``u_tile0``
only. The ``sustained`` window was placed from the bench's structure, not
searched, and a toggle count of the netlist over sliding windows did not
track power (it was as high in idle stretches), so it was not used. The
bound of section 6 assumes a triangle. The ``virus_raw`` run is not among
the bench's twelve runs of the sign-off, so its configuration names it by
plusargs (``+test=virus_raw``), and its drop was taken on the tile only.
