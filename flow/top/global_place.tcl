# ============================================================================
# global_place.tcl    Scan stitching and release of the placement regions
# ============================================================================

source $::env(SCAN_SCRIPTS_DIR)/scan_stitch.tcl

# The placement regions of floorplan.tcl have served global placement. Their
# groups and boxes go, so that repair buffers and legalization may use the
# rows that they held for their own cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "global_place: group [$group getName] of [llength [$group getInsts]] instances released"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
