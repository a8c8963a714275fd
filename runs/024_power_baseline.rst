.. ===========================================================================
.. 024_power_baseline.rst    Power of release 1.2 by unit and class
.. ===========================================================================

=====================================================
024 Power baseline of release 1.2 by unit and class
=====================================================

This record gives the power of release 1.2 split by unit and by class of
cell, as the baseline for power recovery. Every figure comes from the
power check of the sign-off on a clean checkout of commit ``635fd25``, at
TT, in one of the three runs below. The layouts and netlists are those
that the checkout built. No layout was changed.

========== ====================================== ============== ==========
Run        Workload                               Window (ns)    Power (mW)
========== ====================================== ============== ==========
virus      tile sign-off, power-virus window      203.1 to 499.5 8.817
mixed      tile, ``mixed`` run of the bench       whole, 8,906.3 4.812
top virus  ECO top sign-off, power-virus window   203.1 to 499.5 157.34
========== ====================================== ============== ==========

1 Runs
======

The checkout ran the tile's sign-off and the ECO's steps of
``scripts/signoff_steps.sh``, and then the mixed run, as below.

.. code-block:: text

   SIGNOFF_STEPS="signoff_tile eco_layout signoff_eco" bash scripts/signoff_steps.sh
   make -o build/bin_tile/final.def workload-power WORKLOAD=mixed
   make sram-views
   make signoff-eco

The step list left out ``signoff_top``, which makes the SRAM views, so the
ECO's layout and sign-off steps failed on the first run that reads them.
The views were then made, and ``make signoff-eco`` built the ECO and
signed it off. The tile's run failed its lock check, and the top's run
failed the lock check and the level check, which reads the tile's
verdict. The power check passed in every run.

.. code-block:: text

   error run: corner SS: there is no file build/sram/fakeregfile_128x64.lib
   PASS  power        3 of 3 items passed, 605 s
   SIGNOFF FAIL bin_tile (not signed off): 28 passed; failed: lock; ...
   PASS  power        3 of 3 items passed, 1219 s
   SIGNOFF PARTIAL bin_tile_mixed (not signed off): 1 passed; ...
   PASS  power        4 of 4 items passed, 877 s
   note: each bin_tile counts with the 8.817 mW of its own run
   SIGNOFF FAIL bin_top-eco (not signed off): 30 passed; failed: lock, levels; ...
   3 of 14 locked files are missing or changed: tb/bin_ref_pkg.sv, tb/bin_ref_selftest.sv, tb/bin_tb.sv

The locked testbench is now a later one than release 1.2's, and the three
files named are those of the release. The power figures of the virus runs
equal those recorded in run 023 (8.82 and 157.34 mW).

The tables were then made in the working tree from the checkout (``$C``
below), into ``build/power_baseline``.

.. code-block:: text

   make unit-power POWER_BUILD=build/power_baseline POWER_RUN=$C/build/signoff/bin_tile \
        POWER_DEF=$C/build/bin_tile/final.def POWER_SYNTH=$C/build/bin_tile/synth.v
   make unit-power POWER_BUILD=build/power_baseline POWER_RUN=$C/build/signoff/power_mixed \
        POWER_DEF=$C/build/bin_tile/final.def POWER_SYNTH=$C/build/bin_tile/synth.v
   make unit-power-top POWER_BUILD=build/power_baseline POWER_TOP_RUN=$C/build/signoff/bin_top-eco \
        POWER_TOP_DEF=$C/build/bin_top_eco/final.def POWER_TOP_SYNTH=$C/build/bin_top_eco/synth.v \
        POWER_TILE_LEF=$C/build/bin_tile/bin_tile.lef POWER_TOP_TILE_RUN=$C/build/signoff/bin_tile \
        POWER_TOP_LIMITS=$C/signoff/bin_top.limits.toml

``make unit-power-faults`` and ``make unit-power-top-faults`` with the
same variables failed the script on each of their eight planted faults
(section 2.3).

2 Method
========

2.1 Units
---------

``scripts/unit_power.py`` sums the sign-off's power of each instance
(``power/instances.tsv``) by unit, as run 014 describes for the tile. At
the top the units are the top's instances and the drainer's sub-units, by
the longest instance path that the top's unit table names. The tiles and
the SRAMs are units of their own, as are the clock tree, fill and tap
cells, the spare cells and the level's own cells. Cells that the layout
added go with the logic that drives them, and the tracing stops at the
macros. A tie or buffer between a port or a macro and no unit's logic is
the level's own. The script stops on any instance that these rules leave
without a unit.

2.2 Classes
-----------

Each term of an instance falls in exactly one class, as given below.

================ ==========================================================
Class            Power
================ ==========================================================
clock            every term of the clock network: buffers, inverters and
                 clock gates reached from the clock ports, with the
                 switching of the nets that they drive
register         internal power of the flops, their clock pins included
internal
register output  switching of the nets that the flops drive
combinational    internal power and switching of every other standard cell
leakage          leakage of every standard cell outside the clock network
macro            every term of a macro's own row, with the power that the
                 sign-off adds to each copy
================ ==========================================================

The sign-off adds to each SRAM the 5 mW of ``power.macro_mw`` in the
top's limits, and to each tile the power of the tile's own run. The SRAMs'
models are abstract and typical only, so every SRAM figure of this record
is an estimate.

The clock network is traced in the DEF from ``core_clk`` (and ``axi_clk``
at the top) through buffers, inverters and clock gates. Its ungated part
has no gate before it, and the part behind gates is the gates' trees. The
power of each clock cell is shared among the units whose clock pins it
reaches, in proportion to their number. A quiet flop drove a net that
never switched in the window, so its internal power is that of its clock
pin.

2.3 Check against the sign-off
------------------------------

The script sums its classes into the sign-off's own figures and stops if
any differs by more than 1e-6 mW. The clock figure is the clock class.
The sequential figure is register internal, register output and the
flops' leakage, and the combinational figure is combinational with the
rest of the leakage. The leakage figure counts the clock network's
leakage and the macros' own rows as well. The table below gives the
figures of the three runs, in mW. Every difference was below 1e-8 mW.

====================== ========= ========= ===========
Figure                 virus     mixed     top virus
====================== ========= ========= ===========
power                  8.8171    4.8123    157.3367
clock                  1.6457    1.4839    6.8788
sequential             3.8117    2.3920    15.4479
combinational          3.3597    0.9364    13.1680
leakage                0.1222    0.1223    1.4562
macro                  0         0         121.8419
====================== ========= ========= ===========

The planted faults are those of run 014 (a row cut short, a spare buffer
on no net) and six new ones, under ``tests/cases/unit_power``: a report
whose clock figure differs from the table, a report without power
figures, the spare buffer in the top's DEF, a tile report whose power
differs from the one that the top counted, a tile run without a report,
and a limits file that gives an SRAM's power as text.

.. code-block:: text

   unit_power: FAIL sums differ from the sign-off's figures: clock_power_mw: the sign-off gives 11.6457 mW, the classes 1.6457 mW
   unit_power: FAIL sums differ from the sign-off's figures: power_mw: the sign-off gives 157.3367 mW, the classes 237.3367 mW; macro_power_mw: ...
   unit-power-faults: the script failed on every planted fault
   unit-power-top-faults: the script failed on every planted fault

3 Tile, power-virus window
==========================

The table below gives the tile's power by unit and class in run virus, in
mW, with each unit's share of the tile.

============== ======= ======= ========= ========= ======= ======== ======= =========
Unit           Cells   Clock   Reg. int. Reg. out. Comb.   Leakage  Total   Share (%)
============== ======= ======= ========= ========= ======= ======== ======= =========
u_setup        15,242  --      1.09      0.139     1.33    0.0366   2.59    29.4
clock tree     530     1.65    --        --        --      --       1.65    18.7
u_input        7,025   --      0.737     0.0398    0.405   0.0130   1.19    13.5
u_stepper      2,903   --      0.349     0.0405    0.587   0.00794  0.984   11.2
u_packer       2,588   --      0.641     0.0342    0.200   0.00505  0.880   10.0
u_evaluators   7,550   --      0.312     0.0307    0.457   0.0324   0.833   9.4
u_encoder      1,273   --      0.117     0.0116    0.180   0.00155  0.310   3.5
u_mask         2,543   --      0.179     0.00419   0.115   0.00681  0.305   3.5
spare cells    418     --      0.0505    --        --      0.000529 0.0510  0.6
tile level     596     --      0.00532   --        --      0.0160   0.0213  0.2
fill/tap       37,838  --      --        --        --      --       --      0.0
tile           78,506  1.65    3.48      0.300     3.27    0.120    8.82    100.0
============== ======= ======= ========= ========= ======= ======== ======= =========

4 Tile, mixed run
=================

The table below gives the same split for run mixed, over its whole run.

============== ======= ======= ========= ========= ======= ======== ======= =========
Unit           Cells   Clock   Reg. int. Reg. out. Comb.   Leakage  Total   Share (%)
============== ======= ======= ========= ========= ======= ======== ======= =========
clock tree     530     1.48    --        --        --      --       1.48    30.8
u_setup        15,242  --      0.841     0.0280    0.210   0.0376   1.12    23.2
u_packer       2,588   --      0.517     0.00526   0.0387  0.00517  0.567   11.8
u_stepper      2,903   --      0.194     0.0173    0.291   0.00804  0.510   10.6
u_input        7,025   --      0.402     0.00445   0.0442  0.0129   0.463   9.6
u_evaluators   7,550   --      0.109     0.00667   0.193   0.0314   0.341   7.1
u_mask         2,543   --      0.0705    0.00322   0.0510  0.00669  0.131   2.7
u_encoder      1,273   --      0.102     0.00310   0.0203  0.00174  0.127   2.6
spare cells    418     --      0.0505    --        --      0.000529 0.0510  1.1
tile level     596     --      0.00532   --        --      0.0160   0.0213  0.4
fill/tap       37,838  --      --        --        --      --       --      0.0
tile           78,506  1.48    2.29      0.0680    0.849   0.120    4.81    100.0
============== ======= ======= ========= ========= ======= ======== ======= =========

5 Top, power-virus window
=========================

The table below gives the ECO top's own cells by unit and class in run top
virus, in mW, with each unit's share of the own cells. The tiles and SRAMs
follow in the second table, with their share of the whole top.

============================ ======= ======= ========= ========== ========= ========== ======== =========
Unit                         Cells   Clock   Reg. int. Reg. out.  Comb.     Leakage    Total    Share (%)
============================ ======= ======= ========= ========== ========= ========== ======== =========
clock tree                   537     6.88    --        --         --        --         6.88     19.4
u_distributor                13,282  --      3.50      0.182      3.15      0.0420     6.88     19.4
u_return                     8,719   --      1.87      0.168      3.81      0.0179     5.86     16.5
u_drainer.u_stage            4,250   --      1.08      0.0611     1.84      0.0115     3.00     8.4
u_drainer.u_issue            3,184   --      0.105     0.00478    1.99      0.0267     2.12     6.0
u_drainer.u_slice            3,401   --      0.781     0.0504     0.654     0.00650    1.49     4.2
u_drainer.reader[0].u_reader 3,280   --      0.773     0.00955    0.376     0.0109     1.17     3.3
u_drainer.reader[1].u_reader 3,089   --      0.773     0.00921    0.301     0.00711    1.09     3.1
u_drainer.u_lists            3,400   --      0.742     0.00320    0.117     0.00956    0.871    2.5
u_wbuf0                      1,986   --      0.578     0.00915    0.102     0.00362    0.692    2.0
u_wbuf7                      1,861   --      0.576     0.00868    0.0724    0.00280    0.660    1.9
u_wbuf1                      1,862   --      0.574     0.00863    0.0743    0.00227    0.659    1.9
u_wbuf2                      1,847   --      0.575     0.00818    0.0715    0.00289    0.658    1.9
u_wbuf4                      1,799   --      0.574     0.00883    0.0649    0.00241    0.650    1.8
u_wbuf5                      1,749   --      0.575     0.0102     0.0612    0.00229    0.649    1.8
u_wbuf6                      1,866   --      0.574     0.00741    0.0629    0.00257    0.647    1.8
u_wbuf3                      1,845   --      0.575     0.00775    0.0611    0.00233    0.646    1.8
u_input                      2,136   --      0.223     0.0187     0.212     0.00203    0.456    1.3
u_drainer.u_control          889     --      0.266     --         0.000265  0.00148    0.268    0.8
spare cells                  660     --      0.0869    --         0.00494   0.000824   0.0926   0.3
u_resets                     181     --      0.0422    --         --        0.000969   0.0432   0.1
top level                    2,413   --      --        --         0.00172   0.00712    0.00884  0.0
u_drainer                    16      --      0.00148   0.00000174 0.000196  0.0000742  0.00175  0.0
fill/tap                     76,820  --      --        --         --        --         --       0.0
own cells                    141,072 6.88    14.8      0.575      13.0      0.166      35.5     100.0
============================ ======= ======= ========= ========== ========= ========== ======== =========


=========================== ====== ============ ========== =========
Part of the top             Copies Each (mW)    Total (mW) Share (%)
=========================== ====== ============ ========== =========
own cells                   --     --           35.5       22.6
tiles (``bin_tile``)        8      8.82         70.5       44.8
write buffer SRAMs          8      5.13 [1]_    41.0 [1]_  26.1
(``fakeregfile_128x64``)
list SRAMs                  2      5.13 [1]_    10.3 [1]_  6.5
(``fakeram7_128x64``)
top                         --     --           157        100.0
=========================== ====== ============ ========== =========

.. [1] Estimates: the 5 mW of ``power.macro_mw`` with the models' leakage
   (0.129 mW each) and the switching of the nets that the SRAMs drive.

Each tile counts with the power of run virus, which the bench takes on
``u_tile0`` where it stands, so the eight tiles are alike here.

6 Observations
==============

6.1 Clock network
-----------------

The table below splits the clock network of each run by part, in mW.

=============== ========= ========= =========== =================================
Part            virus     mixed     top virus   Cells (tile / top)
=============== ========= ========= =========== =================================
ungated         0.842     0.842     5.94        103 / 439
clock gates     0.109     0.0914    0.0236      65 / 7
behind gates    0.695     0.550     0.920       362 / 91
clock network   1.65      1.48      6.88        530 / 537
=============== ========= ========= =========== =================================

The ungated part draws the same 0.842 mW in both tile runs, since it
switches every cycle whatever the tile does. It is 51% of the tile's
clock network under the virus and 57% in the mixed run. At the top it is
86%, because only the drainer's stage and slice and the input unit have
gates (seven in all).

The clock pins of the flops are counted with the flops, not the clock
network. A quiet SDFHx1 on the ungated clock draws 1.33 uW in runs virus
and mixed and 1.42 uW in run top virus, all of it at its clock pin. The
table below gives the flops by the part that clocks them.

================== ================= ================= ==================
Flops              virus             mixed             top virus
                   (count, mW)       (count, mW)       (count, mW)
================== ================= ================= ==================
on the ungated     664, 0.993        664, 0.873        8,512, 12.8
clock
behind gates       10,555, 2.49      10,555, 1.42      1,436, 2.06
quiet              5,321, 1.05       235, 0.145        2,456, 3.40
================== ================= ================= ==================

The clock network and the flops on the ungated clock together draw
2.64 mW (30%) of the tile under the virus, 2.36 mW (49%) in the mixed run,
and 19.7 mW (55%) of the top's own cells. Most of the last is clock pins,
about 12 mW for 8,512 flops at 1.42 uW. The spare flops are on the ungated
clock too. With their share of the tree, the tile's 418 spare cells (38
flops) draw 0.0937 mW in both tile runs and the top's 660 (60 flops)
0.193 mW, though they do nothing until an ECO uses them.

The table below gives the clock network's share by the unit that it
clocks, in mW, for the units with the largest share.

==================== ========== ========== ============================
Unit                 virus      mixed      Flops, ungated / gated
==================== ========== ========== ============================
u_setup              0.382      0.431      5 / 3,807
u_input              0.330      0.248      276 / 1,664
u_packer             0.330      0.321      256 / 524
u_mask               0.240      0.233      8 / 1,024
u_stepper            0.174      0.109      0 / 656
u_evaluators         0.0976     0.0492     0 / 2,880
u_encoder            0.0474     0.0474     77 / 0
==================== ========== ========== ============================

At the top the largest shares in run top virus are those of u_distributor
(1.46 mW, 2,346 flops, none gated), u_return (0.670 mW, 1,064 flops, none
gated), u_drainer.u_stage (0.562 mW) and u_drainer.u_slice (0.455 mW). The
eight write buffers take 0.244 to 0.251 mW each for 404 ungated flops
each, and the SRAMs' clock pins 0.320 mW.

6.2 Largest units by class
--------------------------

The table below names the three units that draw the most in each class,
in mW.

================= ================================= ================================= ==================================
Class             virus                             mixed                             top virus
================= ================================= ================================= ==================================
register internal setup 1.09, input 0.737,          setup 0.841, packer 0.517,        distributor 3.50, return 1.87,
                  packer 0.641                      input 0.402                       stage 1.08
register output   setup 0.139, stepper 0.0405,      setup 0.0280, stepper 0.0173,     distributor 0.182, return 0.168,
                  input 0.0398                      evaluators 0.00667                stage 0.0611
combinational     setup 1.33, stepper 0.587,        stepper 0.291, setup 0.210,       return 3.81, distributor 3.15,
                  evaluators 0.457                  evaluators 0.193                  issue 1.99
leakage           setup 0.0366, evaluators 0.0324,  setup 0.0376, evaluators 0.0314,  distributor 0.0420, issue 0.0267,
                  tile level 0.0160                 tile level 0.0160                 return 0.0179
================= ================================= ================================= ==================================

Register internal power is the largest class of the top's own cells
(14.8 of 35.5 mW) and of the tile in both runs. Register output is small
everywhere (0.300 mW on the tile, 0.575 mW on the top), so the flops draw
their power at their clock pins rather than in what they drive.

6.3 Idle units in the mixed run
-------------------------------

A unit's floor is the power that it draws whatever its work: its share
of the ungated clock and of its gates, its flops on the ungated clock
and its leakage. The table below gives each unit's power with its share
of the clock network, and its floor, in mW.

============== ========== ========= ========== ========= ==========
Unit           virus      floor     mixed      floor     floor in
                                                         mixed (%)
============== ========== ========= ========== ========= ==========
u_setup        2.97       0.115     1.55       0.114     7
u_packer       1.21       0.663     0.887      0.612     69
u_input        1.52       0.658     0.711      0.600     84
u_stepper      1.16       0.0361    0.620      0.0332    5
u_evaluators   0.930      0.0484    0.390      0.0466    12
u_mask         0.545      0.260     0.365      0.252     69
u_encoder      0.358      0.166     0.175      0.151     87
spare cells    0.0937     0.0937    0.0937     0.0937    100
tile level     0.0241     0.0241    0.0241     0.0241    100
tile           8.82       2.06      4.81       1.93      40
============== ========== ========= ========== ========= ==========

In the mixed run 1.93 mW (40%) of the tile's power is floor, against
2.06 mW (23%) under the virus. Input, packer, mask and encoder, which
have little to do there, draw 2.14 mW, and 1.62 mW of it is floor. Their
ungated flops (617) and the mask's 32 slot gates on the ungated clock make
most of it. Setup, stepper and evaluators keep their flops behind gates,
and their power falls with their work.

6.4 Leakage by Vt
-----------------

The table below counts the standard cells by the suffix of their name,
without fill and tap cells, with their leakage in mW. No cell is RVT.

============= ============= ============ ============= ============
Run           SLVT cells    SLVT leakage LVT cells     LVT leakage
============= ============= ============ ============= ============
virus         4,838         0.0685       35,830        0.0537
mixed         4,838         0.0687       35,830        0.0536
top virus     4,881         0.0864       59,371        0.0808
============= ============= ============ ============= ============

An SLVT cell leaks about ten times as much as an LVT cell (14.2 against
1.50 nW on the tile, 17.7 against 1.36 nW on the top), so 12% and 8% of
the cells make 56% and 52% of the leakage. Leakage is 1.4% of the tile's
virus power and 0.5% of the top's own cells. The SRAMs' models add
1.29 mW of leakage at the top (estimate).

6.5 Top's own cells, tiles and SRAMs
------------------------------------

The tiles draw 70.5 mW (44.8%) of the top's 157 mW, the SRAMs 51.3 mW
(32.6%, estimate) and the top's own cells 35.5 mW (22.6%). Of the own
cells, the clock network and the flops on the ungated clock take 19.7 mW,
u_distributor and u_return 12.7 mW, and the eight write buffers 5.26 mW,
of which 4.60 mW is register internal.

7 Changes decided from these tables
===================================

The changes of release 1.3 were decided from the tables above before its
first layout. Each is listed below with the figure that calls for it and
the saving expected from the baseline's figures and the enable rates
measured in simulation. The savings are estimates until a new layout is
measured. The leakage row rests on section 6.4.

================================= ============================================ ============ ============
Change                            Figure that calls for it                     Expected,    Expected,
                                                                               virus (mW)   mixed (mW)
================================= ============================================ ============ ============
tile input register behind four   ``input_data``, 256 flops clocked in every   0.23         0.43
gates on ``bc_valid``             cycle: 0.539 (virus), 0.467 (mixed)
setup slot and lane gates on a    setup 2.59 / 1.12, lane tree 0.18, slot      0.24         0.63
valid packet, edge fields held    tree 0.11; the lane registers 56% and 64%
while idle                        open
packer job, body, trailer,        packer 0.880 / 0.567, its flops on gates     0.42         0.49
record registers on their loads   open in every cycle
encoder, stepper and mask write   encoder and mask 0.31 each, 69% to 87% of    0.04         0.14
gates                             the idle units' mixed power fixed
primitives only to their owning   every tile registers and decodes all 774     in the tile  in the tile
tiles                             packets of the virus run, of which it owns   rows above   rows above
                                  102
top data registers on their       u_distributor 6.88, u_return 5.86, stage     8 to 10      --
loads (hub, arms, write buffers,  3.00; 8,512 ungated top flops draw 12.8 mW   (top)
AXI stage and slice)              at their clock pins
Vt recovery after routing         SLVT is 12% and 8% of the cells and 56% and  leakage      leakage
                                  52% of the leakage                           25% or more  25% or more
================================= ============================================ ============ ============

The tile's changes together are expected to save about 1.0 mW (11.5%) of
the virus window and 1.7 mW (36%) of the mixed run, and the top's about a
quarter of its own cells' 35.5 mW. The clock trees' share of the savings
was not estimated.

8 Not checked
=============

Power is from runs without cell delays, so glitches are not counted. The
tile's power was taken on ``u_tile0`` only, and each tile of the top
counts with it. The SRAMs' power is the limits' placeholder and not a
model of their activity. The clock-pin figures are those of quiet flops
and were not taken from the Liberty pin tables. The top's mixed run was
not made, and the floors of section 6.3 were not taken for the top.
