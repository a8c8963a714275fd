# ============================================================================
# tile_detail_route.tcl    Hold repair on the extracted, routed tile
# ============================================================================
# Routing took 5 to 6 ps of hold from the paths between the setup lanes and
# the evaluator offsets, which left 4 ps where the top's flat timing reads
# 4 to 6 ps less, and a margin of 8 ps here gave 7.2 ps at sign-off. The few paths under the margin get hold cells here, on
# extracted wires, and are routed again.

set hold_margin 13

# The routed stage loads no dont-use list, so without this the repair drew
# RVT cells and RVT hold buffers (1,144 in run 010) against the Vt plan.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
