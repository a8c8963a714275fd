# ============================================================================
# floorplan_pre.tcl    Barred cells and LVT clock gates
# ============================================================================

# The floorplan step repairs timing before any later step has read the
# restrictions, and would otherwise swap most cells to RVT.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SCAN_SCRIPTS_DIR)/clock_gates_lvt.tcl
