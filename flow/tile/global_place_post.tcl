# ============================================================================
# global_place_post.tcl    Scan stitching, spares and global placement views
# ============================================================================

source $::env(TILE_SCRIPTS_DIR)/scan_stitch.tcl

# Spares come after the chains, which they stay off
source $::env(TILE_SCRIPTS_DIR)/spare_cells.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
