# ============================================================================
# detail_place.tcl    Setup repair and placed views of bin_top
# ============================================================================

# Long synchronous resets and credits cross the arm in one cycle, and the
# placement step repairs only slew and load. Their setup is repaired here,
# so that the placed timing counts buffered wires.

# This step of the flow does not read the cell restrictions, and the repair
# would otherwise pick barred RVT and thin cells.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# The placement step left core_rst_n without a buffer, its loads being a
# synchronizer flop and a kept test-mode select. Every data input must meet
# a buffer first, beside its pin. Inputs that nothing reads are left.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk axi_clk}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] - pin_x pin_y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net
  puts "detail_place: buffer added behind [$bterm getName]"
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
