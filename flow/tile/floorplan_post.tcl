# ============================================================================
# floorplan_post.tcl    Evaluator region
# ============================================================================

source $::env(TILE_FLOW_DIR)/regions.tcl

# ----------------------------------------------------------------------------
# Evaluator array
# ----------------------------------------------------------------------------
# An inclusive region holds the evaluators in the middle of the tile, under
# the denser part of the power grid. Other cells may share it.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block evaluator_array]
lassign [evaluator_area] left bottom right top
odb::dbBox_create $region \
  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region evaluator_array]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_evaluators.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "floorplan_post: %d evaluator cells in the region (%.2f %.2f) to (%.2f %.2f) um" \
  $members $left $bottom $right $top]
