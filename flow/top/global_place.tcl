# ============================================================================
# global_place.tcl    Scan stitching, region release and spare cells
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Besides the units' own clusters, the hub, every channel between tile
# rows, the AXI slice's strip and the surroundings of every SRAM must hold
# one. Boxes are in database units, from the placed macros. An SRAM's box
# reaches 12 um past its edges, inside the 15 um that the spare check
# allows, so that legalization cannot take a cluster out of reach.

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_reach [expr {round(12.0 * $dbu)}]

set tile_rows {}
set tile_columns {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "bin_tile"} {
    dict set tile_rows [$box yMin] [$box yMax]
    dict set tile_columns [$box xMin] [$box xMax]
  } else {
    lappend srams $inst
  }
}
set row_bottoms  [lsort -integer [dict keys $tile_rows]]
set column_wests [lsort -integer [dict keys $tile_columns]]
set arm_east     [dict get $tile_columns [lindex $column_wests end]]

set spare_areas {}
lappend spare_areas [list hub [$core xMin] [$core yMin] [$core xMax] [lindex $row_bottoms 0]]
for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
  set south [dict get $tile_rows [lindex $row_bottoms [expr {$row - 1}]]]
  lappend spare_areas [list channel$row [$core xMin] $south $arm_east [lindex $row_bottoms $row]]
}
lappend spare_areas [list strip [$core xMin] [dict get $tile_rows [lindex $row_bottoms end]] $arm_east [$core yMax]]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  if {![regexp {u_(wbuf[0-9]+|ptr[0-9]+)} [$sram getName] -> label]} {
    error "global_place: no spare area name for [$sram getName]"
  }
  set box [$sram getBBox]
  lappend spare_areas [list sram_$label [expr {[$box xMin] - $sram_reach}] [expr {[$box yMin] - $sram_reach}] \
    [expr {[$box xMax] + $sram_reach}] [expr {[$box yMax] + $sram_reach}]]
}

source $::env(SCAN_SCRIPTS_DIR)/spare_cells.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
