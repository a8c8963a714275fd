# ============================================================================
# report_stage.tcl    Timing, clock trees and area of one top stage
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl
set results $::env(TOP_RESULTS)
set stage   $::env(TOP_STAGE)
set views   $::env(TILE_VIEW_DIR)

set databases {cts 4_cts grt 5_1_grt final 6_final}
if {![dict exists $databases $stage]} {
  error "report_stage.tcl: no stage $stage"
}
set database [dict get $databases $stage]

# The SRAMs have a typical view only, which serves both corners under the
# constraints' derate
set sram_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [concat [corner_libraries $tag] $sram_libs $views/bin_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/$database.odb
source $::env(PROJECT_DIR)/flow/top/set_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(TOP_BUILD_DIR)/bin_top.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bin_top.sdc
set_propagated_clock [all_clocks]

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

foreach corner {slow fast} {
  puts "== clock trees $corner =="
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

puts "== worst paths =="
foreach clock {core_clk axi_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -path_group $clock -digits 1 -fields {fanout cap slew}
  report_checks -path_delay min -path_group $clock -corner fast -digits 1
}
