# ============================================================================
# floorplan_pre.tcl    Barred cells, scan flops and LVT clock gates
# ============================================================================

# The floorplan step repairs timing without the flow's list of barred cells,
# and would otherwise swap cells to RVT and to the thin xp sizes.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap runs before the core is sized, so that CORE_UTILIZATION counts
# the scan flops that will be placed.

source $::env(TILE_SCRIPTS_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Clock gates to LVT
# ----------------------------------------------------------------------------
# The RTL names the RVT gate. Its LVT twin has the same pins and outline.

set block [ord::get_db_block]
set db    [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(R|SL)$} $name -> size flavour]} {
    continue
  }
  set lvt [$db findMaster ${size}_ASAP7_75t_L]
  if {$lvt eq "NULL"} {
    error "floorplan_pre: no master ${size}_ASAP7_75t_L"
  }
  if {![$inst swapMaster $lvt]} {
    error "floorplan_pre: [$inst getName] does not take $size in LVT"
  }
  incr gates
}
puts "floorplan_pre: $gates clock gates swapped to LVT"

set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan_pre: %d cells, %.1f um2 to size the core from" [llength [$block getInsts]] $area]
