# ============================================================================
# detail_place.tcl    Setup repair and placed views of bin_top
# ============================================================================

# Long synchronous resets and credits cross the arm in one cycle, and the
# placement step repairs only slew and load. Their setup is repaired here,
# so that the placed timing counts buffered wires.

# This step of the flow does not read the cell restrictions, and the repair
# would otherwise pick barred RVT and thin cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
