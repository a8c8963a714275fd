# ============================================================================
# grade_timing.tcl    Failing ends of a sign-off layout under new constraints
# ============================================================================
# Reads the layout, libraries and parasitics of one mode and corner of a
# sign-off run, applies the constraint files in GRADE_SDC in place of the
# run's own, with the core period GRADE_CORE_PERIOD (ps) where it is set,
# and writes every end below GRADE_SLACK (ps) as a full path. Setup is read
# at the slow corner and hold at the fast one.

foreach name {GRADE_RUN GRADE_CORNER GRADE_MODE GRADE_SDC GRADE_SLACK GRADE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "grade_timing: FAIL $name is not set"
    exit 1
  }
}
set run    $::env(GRADE_RUN)
set corner $::env(GRADE_CORNER)
set mode   $::env(GRADE_MODE)
set sta_script $run/timing/$mode/$corner/sta.tcl
if {![file readable $sta_script]} {
  puts "grade_timing: FAIL no timing script $sta_script"
  exit 1
}

# Inputs as the sign-off run read them
set libs {}
set odb ""
set spef ""
set vars {}
set fh [open $sta_script]
while {[gets $fh line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> value]} { set libs [subst $value] }
  if {[regexp {^set ::so::odb "(.*)"$} $line -> value]} { set odb $value }
  if {[regexp {^set ::so::spef "(.*)"$} $line -> value]} { set spef $value }
  if {[regexp {^set ::so::vars (.*)$} $line -> value]} { set vars [subst $value] }
  if {[regexp {^set ::so::helper "(.*)"$} $line -> value]} { set helper $value }
}
close $fh

# A run made in another checkout names its folders: GRADE_PATH_MAP maps them
if {[info exists ::env(GRADE_PATH_MAP)]} {
  set libs [lmap lib $libs { string map $::env(GRADE_PATH_MAP) $lib }]
  set odb  [string map $::env(GRADE_PATH_MAP) $odb]
  set spef [string map $::env(GRADE_PATH_MAP) $spef]
}
set sdc_files $::env(GRADE_SDC)
foreach file [concat $libs [list $odb $spef $helper] $sdc_files] {
  if {![file readable $file]} {
    puts "grade_timing: FAIL missing input $file"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
source $helper
set ::clock_tree_built 1
dict for {name value} $vars { set ::$name $value; set ::env($name) $value }
if {[info exists ::env(GRADE_CORE_PERIOD)]} {
  set ::core_grade_period $::env(GRADE_CORE_PERIOD)
}
foreach file $sdc_files { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Every end below the limit
if {$corner eq "FF"} {
  set side min
} else {
  set side max
}
report_checks -path_delay $side -slack_max $::env(GRADE_SLACK) -group_path_count 200000 \
  -endpoint_path_count 1 -format full -fields {input_pins} -digits 2 > $::env(GRADE_REPORT)

report_worst_slack -$side -digits 2
report_tns -$side -digits 2
puts "grade_timing: done"
