.. ===========================================================================
.. 010_signoff_both_levels.rst    Whole sign-off runs of tile and top
.. ===========================================================================

===============================
010 Sign-off of tile and top
===============================

The sign-off command was run whole on the routed tile (run 008) and then
on the routed top (run 009), in every mode at SS, TT and FF, on 8 workers.
Three runs of each level were made. The last of each ended in
``SIGNOFF PASS``, and both were recorded in runs/signoff.csv.

1 Runs and what they found
==========================

The runs are listed below in the order they were made.

====== ======== ===================================================== ==========
Run    Level    Found                                                 Minutes
====== ======== ===================================================== ==========
1      tile     every check passed but gate-level simulation, where   13
                the top's credit and buffer assertions fired before
                the first reset had passed its synchronizers (flops
                start at random); 16 pending rows no longer covered
                a failure
1      top      stopped at once: the SRAM power views had not been    --
                built (``make sram-views``)
1      top      (layout rebuilt while it ran; read as an indication)  --
                m_axi_bready missed its port budget from axi_rst_n
                by 47 ps in func mode, reset crossings unsynchronized
                in func mode, clock slew 106 ps at 699 pins (TT),
                VSS drop 1.83% at the upper pointer SRAM
2      tile     every check passed; two pending rows left              14
2      top      core_rst_n met logic with no port buffer; the test-   40
                mode reset crossing entry matched nothing
3      tile     ``SIGNOFF PASS``                                       14
3      top      ``SIGNOFF PASS``                                       40
====== ======== ===================================================== ==========

2 Causes and fixes
==================

* **Assertions before the first reset.** The assertions now wait until
  their own reset has been seen. They are left out of synthesis, and the
  top's netlist did not change.
* **Reset bypass.** Synthesis wrote each ``scan_mode`` select of the reset
  bypass with a consensus term, through which the reset ports still
  reached ``m_axi_bready``, ``prim_ready`` and the synchronous resets
  behind them with ``scan_mode`` held low. Each select is now a kept AO22
  cell with its inverter (``cell_test_mux``), which ``scan_mode`` low
  blocks. The top then timed no path from a reset port in func mode.
* **SRAM clock pins.** Each pin loads 25 fF, as much as a leaf of flops,
  and had been hung on the leaf net of its nearest flop. Each SRAM now has
  a clock buffer of its own beside that leaf buffer. The worst clock slew
  at TT fell from 106.5 ps to 44.6 ps (limit 60 ps).
* **Pointer SRAM drop.** The upper pointer SRAM stood in the hub's north-
  east corner, 57 um from the nearest VSS bump. The stack now stands
  19.44 um further west, between the bump columns of the two nets.
* **Port buffer.** The placement step had left ``core_rst_n`` without an
  input buffer beside the kept select. Every read input now gets one
  beside its pin after placement.

The cleared hot spot is given below, read by the project's drop maps from
the sign-off's tables (1.8% is the top's limit).

============================== ============= =============
Hot spot (VSS)                 Top run 1     Top run 3
============================== ============= =============
upper pointer SRAM, ``u_ptr1`` 12.83 mV,     9.98 mV,
                               1.832%        1.425%
worst of the rail              the same      10.30 mV,
                                             1.472% (u_wbuf6)
============================== ============= =============

The drop maps of the passing runs follow, the top's first. Each is drawn
from the sign-off's drop tables by the project's own map script, with the
five worst separate spots of each rail numbered.

.. image:: ../doc/images/ir_bin_top_vdd.png
.. image:: ../doc/images/ir_bin_top_vss.png
.. image:: ../doc/images/ir_bin_tile_vdd.png
.. image:: ../doc/images/ir_bin_tile_vss.png

The top's hot spots lie in the hub, at the write-buffer SRAMs and their
clock buffers (``u_wbuf6``, ``u_wbuf5``, ``u_wbuf3``, ``u_wbuf0``) and at
the upper pointer SRAM, and none reaches 1.5%. The tile's lie at clock
buffers over the mask banks, the packer and the setup's edge logic, and
none reaches 0.32%.

3 Figures of the passing runs
=============================

The main figures of the two passing runs are given below. Slack is the
worst over the three modes. The SRAMs' figures rest on their typical-only
abstract views and are estimates.

=========================== ================ ================
Figure                      bin_tile         bin_top
=========================== ================ ================
setup slack, SS             +41.1 ps         +6.8 ps
hold slack, FF              +7.2 ps          +11.1 ps
setup slack, shift, SS      +3,672.3 ps      +490.3 ps
clock skew                  37.5 ps          51.2 ps
port register skew          14.7 ps          23.0 ps
clock slew, TT              57.6 ps          44.6 ps
static drop (worst rail)    0.31%            1.47%
power, virus window         8.63 mW          155.2 mW
cells at synthesis          28,060           29,917 (own)
cell area                   7,051 um2        8,203 um2 (own)
utilization                 68.4%            67.3% (macros in)
router violations, DRC      0, 0             0, 0
coverage, lines/branches    99.3% / 98.0%    99.7% / 98.5%
mutants, all/control        93% / 100%       90% / 95%
=========================== ================ ================

The top's power holds each tile at the 8.63 mW of its own run and each
SRAM at 5 mW (120.3 mW of macros in all). The top's drop is fed at its 312
bump points, and the tile's at the 448 points where the top's M7 straps
cross its M6 pins. The summary lines of the passing runs were these:

.. code-block:: text

   SIGNOFF PASS bin_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
   SIGNOFF PASS bin_top: 30 passed; not applicable: frozen, antenna, faults, record

4 Not checked here
==================

The kit has no antenna rules and no LVS deck for devices. The sign-off's
LVS traced the metal to the cells' pins, and its DRC ran the kit's deck
on a sample of windows (36 of the tile's 121, 308 of the top's 1,537),
without judging the rules that stock blocks break too. The SRAMs are
abstracts without layout. The mutation checks passed with these
survivors. Run 012 kills the two tile mutants with a new pass of the
``mixed`` run, and argues that the four top mutants cannot change any
output (reasoned and simulated, not proved):

=========================================== =========================================
Place                                       Mutation
=========================================== =========================================
``tile_evaluators.sv`` line 34              bit 3 of one sample offset stuck at 0
``tile_evaluators.sv`` line 75              bit 0 of ``~offset`` stuck at 0 in a carry
``tile_input.sv`` line 156                  bit 0 of ``grid_last_x`` inverted
``bin_drainer_issue.sv`` line 199           ``held_table`` stuck at 1 in ``table_taken``
``bin_drainer_reader.sv`` line 404          ``~pop`` stuck at 0 in ``ready_next``
``bin_drainer_reader.sv`` line 258          ``if (pop)`` stuck at 0 (control)
=========================================== =========================================
