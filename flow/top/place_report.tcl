# ============================================================================
# place_report.tcl    Placed timing of bin_top at the slow corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summary of each clock, then its failing ends by register group
foreach clock {core_clk axi_clk} {
  set worst 0.0
  set total 0.0
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -path_group $clock \
                      -group_path_count 100000 -slack_max 0] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    set name [get_full_name [get_property $path_end endpoint]]
    regsub {\[[0-9]+\].*$} $name {} name
    regsub {/[A-Z]+$} $name {} name
    dict incr groups $name
  }
  set period [get_property [get_clocks $clock] period]
  set failing [expr {[dict size $groups] ? [tcl::mathop::+ {*}[dict values $groups]] : 0}]
  puts [format "placed %-8s period %6.1f  wns %7.1f ps (%4.1f%%)  tns %9.1f ps  failing %d" \
    $clock $period $worst [expr {$worst < 0 ? -100.0 * $worst / $period : 0.0}] $total $failing]
  dict for {name count} $groups {
    puts [format "failing %-8s %5d  %s" $clock $count $name]
  }
  report_checks -path_delay max -corner slow -path_group $clock -fields {slew cap fanout} -digits 1
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
