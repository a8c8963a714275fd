.. ===========================================================================
.. 013_top_synthesis_units.rst    Cells and flops of bin_top by unit
.. ===========================================================================

============================
013 Top synthesis by unit
============================

The top's own logic came to 29,917 cells at synthesis, the figure that the
sign-off recorded in run 010, against an estimate of 14,000 in the plan.
This record splits that netlist by unit and register to find where the
difference lies. No synthesis was run. The netlist of the sign-off build
was read as it stands, with the eight tiles and ten SRAMs as macros (18
instances, not counted). The RTL is that of the freeze.

1 Cells by unit
===============

Every cell of the flattened netlist carries the instance path of its RTL
module, so each was counted in its unit. The synchronizers (``cell_sync``)
and test-mode selects (``cell_test_mux``) are counted where they sit. The
top's own module holds no logic in the RTL, and its 82 cells were placed
by what they drive. 73 are two ties and the port copies of constant AXI
fields, ``scan_out[71:64]`` and the strobes (``m_axi_wstrb`` repeats each
lane bit eight times), and 9 are inverters that synthesis added on the
reset nets of ``bin_resets``. The count gave these lines.

.. code-block:: text

   Unit                             Cells    Flops
   bin_top                             73        0
   cell_sync                          600      300
   cell_test_mux                       10        0
   u_distributor                     4773     2346
   u_drainer.reader[0].u_reader      2274      520
   u_drainer.u_issue                 1186       58
   u_drainer.u_lists                 2071      491
   u_wbuf0                           1264      368
   total                            29917     9888
   macros                              18

The table below gathers the rows into the units of the plan. Synchronizers
go with the unit that holds them, so the write buffers' Gray code
synchronizers (576 cells) count with the buffers and the AXI strip's reset
synchronizer with the drainer.

=================================== ========= ========= ==================
Unit                                Cells     Flops     Rows of the count
=================================== ========= ========= ==================
input                               534       259       ``u_input``
distributor, broadcast              4,627     2,313     ``u_distributor``
distributor, credits                146       33        ``u_distributor``
return, record stream stages        2,121     1,056     ``u_return``
return, credits                     24        8         ``u_return``
write buffers (eight)               10,812    3,232     ``u_wbuf0`` to 7
drainer, readers (two)              4,537     1,040     ``reader[0:1]``
drainer, issue                      1,186     58        ``u_issue``
drainer, stage                      1,496     594       ``u_stage``
drainer, slice                      1,522     599       ``u_slice``
drainer, control                    664       176       ``u_control``, own
lists                               2,071     491       ``u_lists``
resets and reset crossings          104       29        ``u_resets``
top, port ties and copies           73        0         ``bin_top``
total                               29,917    9,888
=================================== ========= ========= ==================

2 Registers and their cells
===========================

Flops take most of the count. Every flop is a ``DFFHQNx1`` or ``x2``,
because ``DFFHQx4``, the kit's only flop with a true output, has no scan
twin and is barred, so a register whose output is used takes an inverter
as well. 8,072 inverters sit on flop outputs, and with the 9,888 flops
they make 17,960 cells (60%). A register that loads from two or more
sources takes a select cell for each bit on top of that.

The table below gives the large registers from their RTL widths. A
register's cells are its flops, the inverters on their outputs and the
logic whose every load is that register. The rest of a unit's logic is
shared.

======================================== ================== ======= =======
Register                                 Width x copies     Flops   Cells
======================================== ================== ======= =======
broadcast arm, one under each tile       256 x 8            2,048   4,096
broadcast hub                            256                256     512
record stream arm stage (data, last)     65 x 8             520     1,040
record stream hub stage (data, last)     65 x 8             520     1,040
primitive port register                  256                256     513
write buffer read capture and queue      (64 + 64 x 2) x 8  1,536   3,423
write buffer length FIFO                 4 x 16 x 8         512     1,793
write buffer fetched lengths             4 x 4 x 8          128     382
write buffer pointers, Gray, credit      72 x 8             576     2,519
write buffer pointer synchronizers       36 x 8             288     576
reader beat register                     256 x 2            512     1,944
reader spare word                        64 x 2             128     384
stage skid and main (addr, data, lanes)  295 x 2            590     1,475
slice skid and main (addr, data, lanes)  295 x 2            590     1,478
issue beat address, with chunk adders    35                 35      447
control pool and table bases             150                150     496
lists record, pipe and response          57 x 2 x 2         228     684
lists pointer word read back             64 x 2             128     388
======================================== ================== ======= =======

The 256-bit path from the readers to the AXI port alone holds six beat
registers (1,692 flops, 4,897 cells), and the issue's select of the beat
to offer (256 bits from six sources) is most of its 639 cells of shared
logic. Each write buffer keeps its read data in flops ahead of the
drainer (a capture register and a two-entry queue, 428 cells a buffer)
and its 16 segment lengths in flops (224 cells).

3 Against the plan
==================

The plan's estimates for ``EVALUATORS`` at 32 are compared below with the
synthesis.

=============================== ========= ========= ============
Unit                            Planned   Synthesis Difference
=============================== ========= ========= ============
``bin_input``                   1,500     534       -966
``bin_distributor``             2,200     4,773     +2,573
``bin_return``                  2,000     2,145     +145
``bin_wbuf``, eight             2,400     10,812    +8,412
``bin_drainer``                 3,900     9,405     +5,505
``bin_lists``                   1,500     2,071     +571
resets and crossings            500       104       -396
top, port ties and copies       --        73        +73
total                           14,000    29,917    +15,917
=============================== ========= ========= ============

**Write buffers.** 300 cells a buffer cannot hold the 172 flops of its
pointers, length FIFO and synchronizers at two cells a flop. The RTL also
registers the SRAM's late read data and queues two words for the drainer,
and a buffer comes to about 1,350 cells (1,238 to 1,302 without its
synchronizers).

**Drainer.** The AXI port stands at the north end of the long arm, away
from the hub (specification, section 6.1). The beat path to it has a skid
and a main register in the middle channel and again in the strip beside
the pins (1,180 flops, 2,953 cells), behind the two readers' beat
registers.

**Distributor.** The plan's 2,200 cells are fewer than the broadcast's
2,313 flops. Run 009 gave each tile its own arm register in place of one
for each row, so the arm holds 8 x 256 flops, 4,096 cells with their
inverters.

The return comes within 8% of its estimate, and the input and the resets
come in under theirs.
Together with the tile (28,060 cells at synthesis, run 003) all levels
hold 8 x 28,060 + 29,917 = 254,397 cells, against 214,000 planned.

4 Function of every cell
========================

Every cell output in the netlist has a load or drives a port, no flop
loads a constant, and the unused response inputs (``m_axi_bid``,
``m_axi_bresp[0]``) reach no cell. Flops that share their D input and
clock are the replicas that the RTL makes for the floorplan, listed
below. No logic was found that serves no function.

=================================================== =========== ===============================
Replica                                             Extra flops Reason
=================================================== =========== ===============================
broadcast arm registers, eight copies of one word   1,799       a register under each tile's
                                                                pins (run 009)
tile resets, four copies of the core reset          4           a register in each row channel
AXI strip reset synchronizer, copy of the hub's     1           the strip's ports keep 45% of
                                                                the period
=================================================== =========== ===============================

5 Count and its checks
======================

The unit count now takes the top. Units are matched by instance path, a
path of no unit stops the count, and so does a cell in the top's own module
that is neither a tie, a port copy nor a buffer of a unit's net. The
tile's report is unchanged (28,060 cells, 11,181 flops, same lines). Three
planted netlists (a cell of no unit, a gate in the top's module and a file
cut short) each stop it with its own line (``make cell-units-faults``).
``make top-units`` writes the top's report with the register table beside
the netlist.

6 Not checked
=============

The split is that of synthesis. Placement, the scan swap and repair change
the figures (the sign-off counted 29,818 cells without buffers and ties),
and no layout figure was split here. Logic that feeds two registers stays
in its unit's shared logic, so the register rows are a lower bound. The
top's synthesis rule does not yet write the report.

The top's synthesis was rebuilt after this count, on the same RTL, and
gave 29,907 cells and the same 9,888 flops. No unit moved by more than 27
cells (the write buffers lost 27, the drainer gained 11), and the figures
above remain those of the sign-off build.
