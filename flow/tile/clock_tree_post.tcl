# ============================================================================
# clock_tree_post.tcl    Port budgets from the tree, then repair
# ============================================================================
# The tree step has left SDC_FILE unset, so the repository's constraints
# come in under a name of their own. With the tree marked as built they set
# the port delays against the registers' mean clock arrival.

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "== clock tree before repair =="
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# The platform's bar on xp cells also takes the HB hold buffers. Freed, one
# of them replaces a string of BUFx2 cells on a short path. Every scan link
# is a flop-to-flop path, so hold repair needs more cells than its default
# cap of a fifth of the design.

unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== after repair =="
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
