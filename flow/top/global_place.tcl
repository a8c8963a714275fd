# ============================================================================
# global_place.tcl    Scan stitching of the top's own flops
# ============================================================================

source $::env(SCAN_SCRIPTS_DIR)/scan_stitch.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
