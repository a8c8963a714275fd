# ============================================================================
# floorplan_pre.tcl    Barred cells, scan flops and LVT clock gates
# ============================================================================

# The floorplan step repairs timing without the flow's list of barred cells,
# and would otherwise swap cells to RVT and to the thin xp sizes.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap runs before the rows are cut, so that the utilization reported
# at the floorplan counts the scan flops that will be placed.

source $::env(TILE_SCRIPTS_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Clock gates to LVT
# ----------------------------------------------------------------------------

source $::env(TILE_SCRIPTS_DIR)/clock_gates_lvt.tcl

set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan_pre: %d cells, %.1f um2 to size the core from" [llength [$block getInsts]] $area]
