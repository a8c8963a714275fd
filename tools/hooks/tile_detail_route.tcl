# ============================================================================
# tile_detail_route.tcl    Hold repair on the extracted, routed tile
# ============================================================================
# Routing took 5 to 6 ps of hold from the paths between the setup lanes and
# the evaluator offsets, which left 4 ps where the top's flat timing reads
# 4 to 6 ps less. The few paths under the margin get hold cells here, on
# extracted wires, and are routed again.

set hold_margin 8

repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
