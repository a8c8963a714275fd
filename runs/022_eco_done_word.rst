.. ===========================================================================
.. 022_eco_done_word.rst    Release 1.2 ECO of the top on spare cells
.. ===========================================================================

===========================================
022 Done-word fields as a metal-only ECO
===========================================

Release 1.2 adds pool used up (bit 18) and chunks taken (bits [30:19]) to
the done word (specification, section 8). The change was made as a
metal-only ECO of ``bin_top`` on its spare cells, on release 1.1's routed
database as ``make`` rebuilds it. The runs below were made in trial
folders on that database. Run 023 signs off the result from a clean
checkout.

1 Start
=======

``make top-final`` rebuilt release 1.1's top from committed files. The
sign-off's placement, routing and slack groups on it gave the figures of
run 021 to the last digit (cell area 8,629.3 um2, wire 913,830 um, setup
+28.3 ps, hold +10.6 ps), so the rebuilt database is release 1.1's. The
sign-off's extraction of it (``make eco-start-parasitics``) gives the
parasitics that the ECO script times with.

2 Where the logic joins
=======================

The patched RTL was synthesized with release 1.1's script. In that netlist
the fields join the offer data in ``u_issue``, at the OR of the beat
sources of each offer bit, ahead of its buffered climb to the stage
register in the middle channel (``u_stage.skid_data`` and
``slice_data``). Its pool used up is an AND2 of the allocator's existing
``allocate_left[12:1] == 0`` net and ``allocate_left[0]``'s complement.
The ECO follows both: each field joins at the output of its offer OR, and
the script finds the ``allocate_left[12:1] == 0`` net by its function over
all 4,096 values of those twelve bits.

The setup slack of the stage registers of bits 18 to 30 at SS, on the
sign-off's extraction of the start, was 107.1 ps at the least
(``slice_data[23]``) and 318.8 ps at the most, so the climbs can take a
join gate and a short detour.

3 First layout
==============

The first layout placed both gates of each bit, the term
``~(held_done_n | f_n)`` and the join, in a cluster beside the offer OR,
and fed ``held_done``'s complement to five such clusters through their
buffers. It used 32 spares and touched 69 nets. The sign-off's slack group
passed, but setup at SS fell from +28.3 to +11.0 ps, below the goal of
+20 ps.

.. code-block:: text

   0.011002  u_drainer.u_lists.u_ptr1.u_macro/wd_in[49]   from u_drainer.u_lists.allocate_next[0]/QN
   0.011591  u_drainer.u_stage.slice_data[72]/D           from u_drainer.u_issue.held_done/QN
   0.020175  u_drainer.u_lists.u_ptr1.u_macro/wd_in[18]   from u_drainer.u_lists.allocate_next[3]/QN

The next-chunk registers are SDFHx1 flops whose outputs feed the pointer
SRAMs' write data, and ``held_done`` feeds the done word's old bits. The
first layout led ``allocate_next[0]``'s output 65 um across the hub, which
took 82 ps from its path (92.9 to 11.0 ps), and hung five buffers on
``held_done``'s output (53.2 to 11.6 ps).

4 Second layout
===============

Each term is now formed in a cluster beside its register, so that each
register output gains one load within 10 um, and only the term travels to
the join beside its offer OR. ``held_done`` drives one spare buffer beside
it, which drives one buffer in each term cluster. The clusters are given
below.

===================== ====================================================
Cluster               Use
===================== ====================================================
``spare_lists_0``     buffer of ``held_done_n``; joins of bits 18, 25, 27
``spare_wbuf3_0``     pool used up (NAND2); terms of bits 18 and 19
``spare_sram_ptr1_0`` terms of bits 20 to 25 (``allocate_next[1:6]``)
``spare_sram_ptr0_0`` terms of bits 26 to 30 (``allocate_next[7:11]``)
``spare_issue_0``     joins of bits 19, 21, 23, 24
``spare_resets_0``    joins of bits 22, 26, 28, 30
``spare_reader1_0``   join of bit 20
``spare_wbuf1_0``     join of bit 29
===================== ====================================================

The terms use NOR2, NOR3, AOI21, AOI22 and OR2 with an inverter, with
unused inputs left on their ties. The joins use OR2, AO22 as an OR, and
NOR2 with an inverter. The layout uses 37 spares and touches 79 nets.
The router left no marker and the wiring check found no open. Setup came
back to +28.3 ps, on the path of release 1.1 (``held_valid`` into the
pointer SRAM), and hold stayed at +10.6 ps.

.. code-block:: text

   eco: 37 spares used, 79 nets touched
   eco_route: 0 router markers left
   eco_route: 0 wiring faults
   eco_route: 141090 cells, routed database written

The least setup slack of the stage registers of bits 18 to 30 is 50.7 ps
(``slice_data[23]``, from ``held_done``). Bit 22's join lies 26 um east of
its OR, and its old path fell from 156.5 to 61.3 ps with the detour.

5 Figures
=========

The trial figures at SS and FF, from the sign-off's timing, IR and frozen
checks, are given below against release 1.1 (run 021).

============================== ============ ============ ============
Figure                         Release 1.1  First layout Second layout
============================== ============ ============ ============
setup at SS, every mode        +28.3 ps     +11.0 ps     +28.3 ps
hold at FF, every mode         +10.6 ps     +10.6 ps     +10.6 ps
drop, VDD                      1.38%        --           1.35%
drop, VSS                      1.43%        --           1.42%
spares used                    0            32           37
nets routed again              --           124          114
cells added, removed, moved    --           0            0
============================== ============ ============ ============

The frozen check passed on both layouts, with the base layers, placement,
clock tree, pins, pin order, outline, ports and the M8 and M9 grid as in
release 1.1, and needs no exception. The ECO's netlist was proved equal to
the patched RTL's synthesis and to the patched RTL.

6 Not checked here
==================

The trials ran the sign-off's groups in parts. The whole run, with the
patched testbench, the flat timing and every own check, is run 023.
