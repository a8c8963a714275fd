# ============================================================================
# eco_route.tcl    Detailed route of the ECO's touched nets
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl
set out $::env(ECO_RESULTS)

set sram_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
foreach lib [concat [corner_libraries SS] $sram_libs $::env(TILE_VIEW_DIR)/bin_tile_slow.lib] {
  read_liberty $lib
}
read_db $out/6_eco_2_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bin_top.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/top/set_rc.tcl

set cells [llength [$block getInsts]]

# Wires that are sound stay, and only the touched nets are routed. The kit
# has no antenna rules, so the route inserts no diode, and the cell count
# below shows that nothing was added.
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

# Marker mending and the wiring check set eco_markers_left and
# eco_wiring_faults
source $::env(ECO_ROUTE_HOOK)
set left $::eco_markers_left
set faults $::eco_wiring_faults
puts "eco_route: $left router markers left"
puts "eco_route: $faults wiring faults"

if {[llength [$block getInsts]] != $cells} {
  error "eco_route: the route changed the cell count from $cells to [llength [$block getInsts]]"
}
if {$left != 0 || $faults != 0} {
  error "eco_route: $left markers and $faults wiring faults left"
}
write_db $out/6_eco_3_route.odb
puts "eco_route: $cells cells, routed database written"
