# ============================================================================
# worst_paths.tcl    Worst paths of each clock with clock arrivals
# ============================================================================
# Reads a sign-off run's layout and parasitics of one corner and mode, and
# writes the worst paths of each clock with the clock network expanded.

foreach name {PATHS_RUN PATHS_CORNER PATHS_MODE PATHS_COUNT PATHS_REPORT} {
  if {![info exists ::env($name)]} {
    puts "worst_paths: FAIL $name is not set"
    exit 1
  }
}
set run    $::env(PATHS_RUN)
set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
set sta_script $run/timing/$mode/$corner/sta.tcl
if {![file readable $sta_script]} {
  puts "worst_paths: FAIL no timing script $sta_script"
  exit 1
}

# Libraries, layout and constraints as the sign-off run read them
set libs {}
set odb ""
set spef ""
set sdc_files {}
set vars {}
set fh [open $sta_script]
while {[gets $fh line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> value]} { set libs [subst $value] }
  if {[regexp {^set ::so::odb "(.*)"$} $line -> value]} { set odb $value }
  if {[regexp {^set ::so::spef "(.*)"$} $line -> value]} { set spef $value }
  if {[regexp {^set ::so::sdc (.*)$} $line -> value]} { set sdc_files [subst $value] }
  if {[regexp {^set ::so::vars (.*)$} $line -> value]} { set vars [subst $value] }
  if {[regexp {^set ::so::helper "(.*)"$} $line -> value]} { set helper $value }
}
close $fh
foreach file [concat $libs [list $odb $spef] $sdc_files] {
  if {![file readable $file]} {
    puts "worst_paths: FAIL missing input $file"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
source $helper
set ::clock_tree_built 1
dict for {name value} $vars { set ::$name $value; set ::env($name) $value }
foreach file $sdc_files { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Worst paths into each clock
foreach clock {core_clk axi_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count $::env(PATHS_COUNT) \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 4 \
    > $::env(PATHS_REPORT).$clock
}

# Clock-gate enables, when asked for: the worst path into the enable pin
# of every gate whose instance matches PATHS_GATES, one line each
if {[info exists ::env(PATHS_GATES)]} {
  set pins [get_pins -hierarchical $::env(PATHS_GATES)]
  if {[llength $pins] == 0} {
    puts "worst_paths: FAIL no enable pin matches $::env(PATHS_GATES)"
    exit 1
  }
  set out [open $::env(PATHS_REPORT).gates w]
  foreach pin $pins {
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $path] == 0} {
      puts "worst_paths: FAIL no timed path into [get_full_name $pin]"
      exit 1
    }
    puts $out [format "%-70s %9.1f ps" [get_full_name $pin] [get_property $path slack]]
  }
  close $out
  puts "worst_paths: [llength $pins] gate enables reported"
}
