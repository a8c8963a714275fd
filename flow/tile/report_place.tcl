# ============================================================================
# report_place.tcl    Timing and area of the placed tile
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl
set results $::env(TILE_RESULTS)

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libraries $tag] {
    read_liberty -corner $corner $lib
  }
}

read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PROJECT_DIR)/flow/tile/set_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "== setup =="
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "== hold =="
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "== area =="
report_design_area
puts "== limits =="
report_check_types -max_slew -max_capacitance -max_fanout
puts "== worst paths =="
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1
