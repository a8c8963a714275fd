# ============================================================================
# top_detail_route.tcl    Hold repair and last markers of routed top
# ============================================================================

# Routing took hold on scan links between neighbouring flops down to about
# 1 ps at the fast corner. The few paths under the margin get hold cells
# here, on extracted wires, and are routed again. This repair's extraction
# lumps the resistance of long clock nets otherwise than the sign-off's,
# which read a scan link's hold up to 15 ps and the worst setup path up to
# 28 ps below this repair's figures in run 020, hence the setup margin. A
# hold margin of 30 ps put 11,700 ends of the gated top under it, and the
# repair then spread its buffers over them and left the worst at 6.8 ps.
# The hold margin now takes the ends near the goal only, and the sign-off's
# own extraction is left to the recovery stage after routing.
set hold_margin  18
set setup_margin 40

# The routed stage loads no dont-use list, so without this the repair drew
# 1,020 RVT cells in run 010, among them a slow RVT delay cell in the
# worst setup path.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The channels between the tile rows are the router's tightest places, and
# a few markers can be left there after its last pass. They are mended on
# the routed database before fill.
set left [finish_route]
puts "top_detail_route: $left router markers left"
