# ============================================================================
# floorplan_pre.tcl    Cell restrictions ahead of the floorplan repair
# ============================================================================

# The floorplan step repairs timing before any later step has read the
# restrictions, and would otherwise swap most cells to RVT.
set_dont_use $::env(DONT_USE_CELLS)
