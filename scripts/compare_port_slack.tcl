# ============================================================================
# compare_port_slack.tcl    Port slack under the sign-off and hand-off SDC
# ============================================================================
# Times the routed layout of one level, corner and mode with one SDC and
# lists the worst setup and hold slack at every data port. Given the list
# of an earlier session in CMP_AGAINST, it also fails where any port
# differs by more than CMP_TOLERANCE ps. flow/handoff.mk sets the CMP_*
# variables.

proc compare_fail {message} {
  puts "compare_port_slack: FAIL $message"
  exit 1
}

foreach name {CMP_LEVEL CMP_MODE CMP_DEF CMP_LEFS CMP_LIBS CMP_SPEF CMP_SDC CMP_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    compare_fail "$name is not set"
  }
}
foreach file [concat $::env(CMP_DEF) $::env(CMP_LEFS) $::env(CMP_LIBS) $::env(CMP_SPEF) $::env(CMP_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    compare_fail "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

foreach lef $::env(CMP_LEFS) {
  read_lef $lef
}
foreach lib $::env(CMP_LIBS) {
  read_liberty $lib
}
read_def $::env(CMP_DEF)
read_spef $::env(CMP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The committed SDC is read as sign-off reads it: with its helper, the mode
# in SIGNOFF_MODE and the tree built, and the parasitics read again after
# it, because a reduced net model does not see a later set_load.

set ::SIGNOFF_MODE $::env(CMP_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CMP_SDC)} message]} {
  compare_fail "cannot read $::env(CMP_SDC): $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $::env(CMP_SPEF)

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  format %.4f $slack
}

set slacks {}
set out [open $::env(CMP_OUT) w]
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  dict set slacks $port [list [port_slack $object max] [port_slack $object min]]
  puts $out "$port [dict get $slacks $port]"
}
close $out
puts "compare_port_slack: [dict size $slacks] ports timed with $::env(CMP_SDC)"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {![info exists ::env(CMP_AGAINST)] || $::env(CMP_AGAINST) eq ""} {
  exit 0
}
set tolerance [expr {[info exists ::env(CMP_TOLERANCE)] ? $::env(CMP_TOLERANCE) : 0.05}]
set handle [open $::env(CMP_AGAINST)]
set other {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    compare_fail "$::env(CMP_AGAINST): cannot read '$line'"
  }
  dict set other [lindex $line 0] [lrange $line 1 2]
}
close $handle
if {[lsort [dict keys $other]] ne [lsort [dict keys $slacks]]} {
  compare_fail "$::env(CMP_AGAINST) lists other ports"
}

set worst 0.0
set faults {}
set compared 0
dict for {port pair} $slacks {
  foreach value $pair reference [dict get $other $port] side {setup hold} {
    if {$value eq "none" || $reference eq "none"} {
      if {$value ne $reference} {
        lappend faults "$port $side: $reference against $value"
      }
      continue
    }
    incr compared
    set difference [expr {abs($value - $reference)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance} {
      lappend faults [format "%s %s: %.4f ps against %.4f ps" $port $side $reference $value]
    }
  }
}
foreach fault [lrange $faults 0 9] {
  puts "compare_port_slack: $fault"
}
if {[llength $faults]} {
  compare_fail "[llength $faults] port slacks differ by more than $tolerance ps"
}
puts [format "compare_port_slack: PASS %d port slacks agree, largest difference %.4f ps" $compared $worst]
