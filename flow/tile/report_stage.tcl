# ============================================================================
# report_stage.tcl    Timing, clock tree and area of one stage
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl
set results $::env(TILE_RESULTS)
set stage   $::env(TILE_STAGE)

set databases {place 3_place cts 4_cts grt 5_1_grt final 6_final}
if {![dict exists $databases $stage]} {
  error "report_stage.tcl: no stage $stage"
}
set database [dict get $databases $stage]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libraries $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$database.odb
source $::env(PROJECT_DIR)/flow/tile/set_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed tile is extracted once and the file read for each corner, since
# a single read leaves the fast corner's hold a few ps off.

switch $stage {
  place {
    estimate_parasitics -placement
  }
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(TILE_BUILD_DIR)/bin_tile.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Behind the tree the port delays are set again from the mean arrival.

if {$stage eq "place"} {
  read_sdc $results/3_place.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/bin_tile.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total negative slack of one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  format "%-6s %-5s worst %8.1f ps  total %10.1f ps" $corner $side $worst $total
}

puts "== slack =="
foreach corner {slow fast} {
  puts [corner_slack $corner max]
  puts [corner_slack $corner min]
}
puts "== area =="
report_design_area
puts "== limits =="
report_check_types -max_slew -max_capacitance -max_fanout

if {$stage ne "place"} {
  foreach corner {slow fast} {
    puts "== clock tree $corner =="
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
}

puts "== worst paths =="
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1
