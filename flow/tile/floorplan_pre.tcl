# ============================================================================
# floorplan_pre.tcl    Barred cells before the floorplan's repair
# ============================================================================

# The floorplan step repairs timing without the flow's list of barred cells,
# and would otherwise swap cells to RVT and to the thin xp sizes.
set_dont_use $::env(DONT_USE_CELLS)
