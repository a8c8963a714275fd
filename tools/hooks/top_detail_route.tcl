# ============================================================================
# top_detail_route.tcl    Hold repair and last markers of routed top
# ============================================================================

# Routing took hold on scan links between neighbouring flops down to about
# 1 ps at the fast corner. The few paths under the margin get hold cells
# here, on extracted wires, and are routed again.
set hold_margin  14
set setup_margin 25

# The routed stage loads no dont-use list, so without this the repair drew
# 1,020 RVT cells in run 010, among them a slow RVT delay cell in the
# worst setup path. Sign-off's extraction read the worst setup path 17 ps
# below this repair's own estimate, hence the setup margin.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The channels between the tile rows are the router's tightest places, and
# a few markers can be left there after its last pass. They are mended on
# the routed database before fill.
set left [finish_route]
puts "top_detail_route: $left router markers left"
