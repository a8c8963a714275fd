# ============================================================================
# flat_timing.tcl    Flat timing of the top through every tile netlist
# ============================================================================
# One corner a session, with a scene for each mode. flow/flat.mk sets the
# FLAT_* variables.

set start_time [clock milliseconds]

proc flat_fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {FLAT_STAGE FLAT_CORNER FLAT_MODES FLAT_CLOCKS FLAT_LEFS FLAT_LIBS
              FLAT_SDC FLAT_DELAY_MODEL FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE
              FLAT_TILE_NETLIST FLAT_TILE_SPEFS FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    flat_fail "$name is not set"
  }
}
set stage  $::env(FLAT_STAGE)
set corner $::env(FLAT_CORNER)
set modes  $::env(FLAT_MODES)
set clocks $::env(FLAT_CLOCKS)
set top    $::env(FLAT_TOP)
set tile   $::env(FLAT_TILE)
if {$stage ni {placed routed}} {
  flat_fail "unknown stage $stage"
}

# Instance and file pairs, one for each tile copy
set tile_spefs $::env(FLAT_TILE_SPEFS)
if {[llength $tile_spefs] % 2} {
  flat_fail "FLAT_TILE_SPEFS is not a list of instance and file pairs"
}

# Routed: mode and file pairs, the top's sign-off's effective constraints
# of this corner, from which the port references are taken (see Port
# references below)
set port_sdcs {}
if {$stage eq "routed"} {
  if {![info exists ::env(FLAT_PORT_SDCS)] || [string trim $::env(FLAT_PORT_SDCS)] eq ""} {
    flat_fail "FLAT_PORT_SDCS is not set"
  }
  set port_sdcs $::env(FLAT_PORT_SDCS)
  if {[llength $port_sdcs] % 2} {
    flat_fail "FLAT_PORT_SDCS is not a list of mode and file pairs"
  }
  foreach mode $modes {
    if {![dict exists $port_sdcs $mode]} {
      flat_fail "no effective constraints given for mode $mode"
    }
  }
}

set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC) \
  $::env(FLAT_DELAY_MODEL) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
  $::env(FLAT_TOP_SPEF) [dict values $tile_spefs] [dict values $port_sdcs]]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    flat_fail "missing input $file"
  }
}

# ============================================================================
# Libraries and link
# ============================================================================
# The LEFs are read only for the taps in the netlists. Both levels are
# linked from Verilog, so each tile copy is timed through its own gates
# and not through its Liberty view.

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# The link gives every copy after the first a module of its own, named
# after the instance (bin_tile_u_tile1).
set tiles {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $tile || [string match "${tile}_*" $module]} {
    lappend tiles [get_full_name $cell]
  }
}
if {![llength $tiles]} {
  flat_fail "no $tile module under $top"
}

# A leaf cell with signal pins and no timing model is a black box. Taps
# have no signal pins. A missing model reads as NULL.
set black_boxes {}
set leaf_count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr leaf_count
  if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes]} {
  flat_fail "[llength $black_boxes] black boxes after the link, first [lindex $black_boxes 0]"
}

# ============================================================================
# Delay model
# ============================================================================
# The goals are judged in the sign-off's delay model, which times each input
# of a gate on its own. The layout tool's default also times inputs that
# switch together, which adds delay where their arrivals meet; that reading
# is reported apart under 'joint inputs' and judges nothing. The two procs
# stand in the tool's hook file.

source $::env(FLAT_DELAY_MODEL)
foreach name {flat_model_one_by_one flat_model_together} {
  if {[info commands $name] eq ""} {
    flat_fail "the delay model file defines no $name"
  }
}
flat_model_one_by_one

# ============================================================================
# Port references
# ============================================================================
# The top's SDC takes each clock's port reference from the register nearest
# the clock's mean arrival. In a flat session that mean also counts every
# tile's registers, and the layout tool measures it apart from the
# sign-off's timer, so the two chose different registers (on the layout of
# run 026, the flat choice put m_axi_awaddr's required time 12 ps earlier).
# After routing, each mode therefore reads the top's SDC
# with the registers that the top's sign-off chose in the same mode and
# corner, so that both judge the ports by one budget. The placed stage keeps
# the SDC's own choice.

# {clock pin} of every reference in an effective SDC; each clock must have
# one register only
proc port_references {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line] || ![string match "*-reference_pin*" $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      flat_fail "unparsed port delay in $file: $line"
    }
    dict set found $clock $pin 1
  }
  set references {}
  dict for {clock pins} $found {
    if {[dict size $pins] != 1} {
      flat_fail "$file gives $clock [dict size $pins] reference registers"
    }
    dict set references $clock [lindex [dict keys $pins] 0]
  }
  return $references
}

# The reference list for one clock, from exactly one pin of the flat netlist
proc flat_reference {clock name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    flat_fail "port reference $name of $clock names [llength $pins] pins"
  }
  return [list -clock $clock -reference_pin $pins]
}

set handle [open $::env(FLAT_SDC)]
set sdc_text [read $handle]
close $handle
set mean_calls [lsort -unique [lmap {call clock} \
  [regexp -all -inline {\[at_mean_arrival ([A-Za-z0-9_]+)\]} $sdc_text] {set clock}]]

set mode_sdcs {}
foreach mode $modes {
  if {$stage ne "routed"} {
    dict set mode_sdcs $mode $::env(FLAT_SDC)
    continue
  }
  set file [dict get $port_sdcs $mode]
  set references [port_references $file]
  set text $sdc_text
  foreach clock $mean_calls {
    if {![dict exists $references $clock]} {
      flat_fail "no port reference for $clock in $file"
    }
    set text [string map [list "\[at_mean_arrival $clock\]" \
      "\[flat_reference $clock {[dict get $references $clock]}\]"] $text]
  }
  if {[string match "*at_mean_arrival*" $text]} {
    flat_fail "the SDC asks for a mean arrival that no reference replaces"
  }
  set derived [file join [file dirname $::env(FLAT_REPORT)] "[file rootname [file tail $::env(FLAT_SDC)]]_${mode}_$corner.sdc"]
  file mkdir [file dirname $derived]
  set handle [open $derived w]
  puts -nonewline $handle $text
  close $handle
  dict set mode_sdcs $mode $derived
  puts "flat_timing: $mode port references [join [lmap {clock pin} $references {list $clock $pin}] {, }]"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

foreach instance $tiles {
  if {![dict exists $tile_spefs $instance]} {
    flat_fail "no parasitics given for $instance"
  }
}
foreach instance [dict keys $tile_spefs] {
  if {$instance ni $tiles} {
    flat_fail "parasitics given for $instance, which is no $tile copy"
  }
}

proc read_parasitics {} {
  global tiles tile_spefs
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $tiles {
    read_spef -path $instance [dict get $tile_spefs $instance]
  }
}

# Behind the clock tree the SDC takes its port reference from the
# registers' mean clock arrival, which needs the wires, so the parasitics
# are read first there. They are read again after the constraints in
# every stage, because parasitics read earlier do not see a later set_load.
if {$stage eq "routed"} {
  set ::clock_tree_built 1
  read_parasitics
}

foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(FLAT_LIBS)
  set ::SIGNOFF_MODE $mode
  read_sdc [dict get $mode_sdcs $mode]
  if {$stage eq "routed"} {
    set_propagated_clock [all_clocks]
  }
}

read_parasitics

# Unannotated drivers by region. Before the tree a placement estimate has
# no clock nets, and tie cells and unloaded drivers have no wire, so these
# are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set regions [concat $top $tiles]
foreach region $regions {
  dict set missing $region 0
  dict set excused $region 0
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    break
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }

  set region $top
  foreach instance $tiles {
    if {[string match "$instance/*" $name]} {
      set region $instance
    }
  }

  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_property $pin net]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    set tie [expr {![llength [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]]}]
    set clock [llength [get_property $pin clocks]]
  } else {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      flat_fail "unparsed line in the annotation report: $line"
    }
    set net [get_property $port net]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    set tie 0
    set clock [llength [get_property $port clocks]]
  }

  if {$loads == 0 || $tie || ($clock && $stage eq "placed")} {
    dict incr excused $region
  } else {
    dict incr missing $region
  }
}

# ============================================================================
# Reports
# ============================================================================

set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "flat timing, $stage, corner $corner, modes $modes"
puts $report "top netlist       $::env(FLAT_TOP_NETLIST)"
puts $report "tile netlist      $::env(FLAT_TILE_NETLIST)"
puts $report "top parasitics    $::env(FLAT_TOP_SPEF)"
foreach instance $tiles {
  puts $report [format "%-17s %s" "$instance parasitics" [dict get $tile_spefs $instance]]
}
puts $report "leaf cells        $leaf_count, no black box"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

puts $report "\n== annotation"
puts $report [format "%-10s %12s %12s" region unannotated excused]
set bare {}
foreach region $regions {
  puts $report [format "%-10s %12d %12d" $region [dict get $missing $region] [dict get $excused $region]]
  if {[dict get $missing $region]} {
    lappend bare "$region ([dict get $missing $region] drivers)"
  }
}
if {[llength $bare]} {
  close $report
  flat_fail "drivers without parasitics in [join $bare {, }]"
}

# ----------------------------------------------------------------------------
# Worst slack by mode and clock
# ----------------------------------------------------------------------------
# Each endpoint counts once, at its worst path. The SDC's set_max_delay
# paths form the group "path delay".

proc group_slack {mode group delay} {
  # An unknown group name would select every path
  if {$group ni [sta::path_group_names]} {
    return {}
  }
  set worst [find_timing_paths -scenes $mode -path_group [list $group] -path_delay $delay]
  if {$worst eq ""} {
    return {}
  }
  set ends [find_timing_paths -scenes $mode -path_group [list $group] -path_delay $delay \
              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path_end $ends {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

set worst_setup {}
set worst_hold {}
set failing {}
foreach mode $modes {
  puts $report "\n== slack $mode"
  puts $report [format "%-12s %10s %12s %8s %10s %12s %8s" \
    group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]

  set groups $clocks
  foreach group [sta::path_group_names] {
    if {$group ni $clocks && $group ne "unconstrained"} {
      lappend groups $group
    }
  }
  dict set failing $mode {setup 0 hold 0}

  foreach group $groups {
    set setup [group_slack $mode $group max]
    set hold [group_slack $mode $group min]
    if {$group in $clocks && (![llength $setup] || ![llength $hold])} {
      continue
    }
    if {![llength $setup] && ![llength $hold]} {
      continue
    }
    set row [format "%-12s" [string map {" " _} $group]]
    foreach result [list $setup $hold] side {setup hold} {
      if {![llength $result]} {
        append row [format " %10s %12s %8s" -- -- --]
        continue
      }
      lassign $result slack total count
      append row [format " %10.1f %12.1f %8d" $slack $total $count]
      dict set failing $mode $side [expr {[dict get $failing $mode $side] + $count}]
      set worst worst_$side
      if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} {
        set $worst [list $slack "$mode [string map {" " _} $group]"]
      }
    }
    puts $report $row
  }

  foreach delay {max min} {
    with_output_to_variable ends {
      report_checks -scenes $mode -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
    }
    puts $report "\n[string trim $ends]"
  }
}

# ----------------------------------------------------------------------------
# Paths across a tile boundary
# ----------------------------------------------------------------------------

set tile_inputs {}
set tile_outputs {}
foreach instance $tiles {
  lappend tile_inputs {*}[get_pins -filter "direction == input" $instance/*]
  lappend tile_outputs {*}[get_pins -filter "direction == output" $instance/*]
}

set boundary {}
foreach mode $modes {
  foreach delay {max min} side {setup hold} {
    foreach direction {inward outward} pins [list $tile_inputs $tile_outputs] {
      set path_ends [find_timing_paths -scenes $mode -path_delay $delay -through $pins -sort_by_slack]
      if {![llength $path_ends]} {
        continue
      }
      set slack [get_property [lindex $path_ends 0] slack]
      if {![dict exists $boundary $side] || $slack < [lindex [dict get $boundary $side] 0]} {
        dict set boundary $side [list $slack "$mode $direction"]
      }

      with_output_to_variable ends {
        report_checks -scenes $mode -path_delay $delay -through $pins -group_path_count 10 \
          -endpoint_path_count 1 -format end -digits 1
      }
      with_output_to_variable worst_path {
        report_checks -scenes $mode -path_delay $delay -through $pins -fields {fanout cap slew} -digits 1
      }
      puts $report "\n== boundary $mode $side $direction"
      puts $report [string trim $ends]
      puts $report "\n[string trim $worst_path]"
    }
  }
}

# ----------------------------------------------------------------------------
# Joint inputs
# ----------------------------------------------------------------------------
# The worst ends again in the layout tool's own model, which times inputs
# that switch together. No goal reads these figures.

flat_model_together
set joint {}
puts $report "\n== joint inputs"
puts $report "worst ends with inputs that switch together timed as such; no goal reads these"
foreach mode $modes {
  foreach delay {max min} side {setup hold} {
    set path_ends [find_timing_paths -scenes $mode -path_delay $delay -sort_by_slack]
    if {![llength $path_ends]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%-8s %-6s %10.1f  %s" $mode $side $slack $end]
    if {![dict exists $joint $side] || $slack < [lindex [dict get $joint $side] 0]} {
      dict set joint $side [list $slack "$mode $end"]
    }
  }
}
flat_model_one_by_one

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if {![llength $worst_setup] || ![llength $worst_hold] || [dict size $boundary] < 2
    || [dict size $joint] < 2} {
  close $report
  flat_fail "no setup or hold slack found"
}
set counts {}
foreach side {setup hold} {
  lappend counts "$side [join [lmap mode $modes {dict get $failing $mode $side}] /]"
}
set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
set summary [format "flat_timing %s %s: setup %.1f ps (%s), hold %.1f ps (%s), boundary setup %.1f ps (%s), hold %.1f ps (%s), failing ends (%s) %s, %d tiles, %.0f s" \
  $stage $corner {*}$worst_setup {*}$worst_hold \
  {*}[dict get $boundary setup] {*}[dict get $boundary hold] \
  [join $modes /] [join $counts {, }] [llength $tiles] $seconds]
set joint_line [format "flat_timing joint inputs %s %s: setup %.1f ps (%s), hold %.1f ps (%s), no goal" \
  $stage $corner {*}[dict get $joint setup] {*}[dict get $joint hold]]
puts $report "\n== summary"
puts $report $summary
puts $report $joint_line
close $report

# ============================================================================
# Report check
# ============================================================================
# The file is read back. Every section must be there and hold something,
# every clock needs a row of figures in each mode, and every boundary
# section needs a path.

set handle [open $report_file]
set text [read $handle]
close $handle

set sections {}
set current ""
foreach line [split $text \n] {
  if {[string match "== *" $line]} {
    set current [string range $line 3 end]
    dict set sections $current ""
  } elseif {$current ne ""} {
    dict append sections $current "$line\n"
  }
}

set expected {annotation}
foreach mode $modes {
  lappend expected "slack $mode"
  foreach side {setup hold} {
    foreach direction {inward outward} {
      lappend expected "boundary $mode $side $direction"
    }
  }
}
lappend expected "joint inputs" summary

foreach heading $expected {
  if {![dict exists $sections $heading] || [string trim [dict get $sections $heading]] eq ""} {
    flat_fail "report section '$heading' is missing or empty"
  }
  set body [dict get $sections $heading]
  if {[string match "slack *" $heading]} {
    foreach clock $clocks {
      if {![regexp -line "^$clock +-?\[0-9\]+\\.\[0-9\] " $body]} {
        flat_fail "report section '$heading' has no figures for $clock"
      }
    }
  }
  if {[string match "boundary *" $heading] && ([string match "*No paths*" $body] || ![string match "*slack (*" $body])} {
    flat_fail "report section '$heading' holds no path"
  }
}

puts $summary
puts $joint_line
