# ============================================================================
# top_detail_route.tcl    Hold repair and last markers of routed top
# ============================================================================

# Routing took hold on scan links between neighbouring flops down to about
# 1 ps at the fast corner. The few paths under the margin get hold cells
# here, on extracted wires, and are routed again.
set hold_margin 8

repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The channels between the tile rows are the router's tightest places, and
# a few markers can be left there after its last pass. They are mended on
# the routed database before fill.
set left [finish_route]
puts "top_detail_route: $left router markers left"
