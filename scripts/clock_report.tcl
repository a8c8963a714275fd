# ============================================================================
# clock_report.tcl    Clock sinks, insertion delay and skew, one corner
# ============================================================================
# One corner a session, because with several corners loaded the timer mixes
# their clock arrivals. Times are in ps.

source [file join [file dirname [info script]] .. flow tile libraries.tcl]

set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc stop {text} {
  puts "clock_report: FAIL $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
# CLOCK_DB, CLOCK_SDC and CLOCK_CORNER are needed. CLOCK_LIBS adds macro
# views, CLOCK_SPEF replaces the placement estimate of CLOCK_RC, and
# CLOCK_TILES names the masters that are hardened tiles.

foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set corner $::env(CLOCK_CORNER)
set tags   {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  stop "no corner $corner (slow, typical or fast)"
}
set mode  [setting CLOCK_MODE func]
set spef  [setting CLOCK_SPEF]
set rc    [setting CLOCK_RC]
set tiles [setting CLOCK_TILES bin_tile]

set libraries [concat [corner_libraries [dict get $tags $corner]] [setting CLOCK_LIBS]]
set inputs [concat $libraries $::env(CLOCK_DB) $::env(CLOCK_SDC) $spef $rc]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}
if {$spef eq "" && $rc eq ""} {
  stop "neither CLOCK_SPEF nor CLOCK_RC is set"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Each limit is a list of entries [CORNER:][CLOCK=]PS. An entry without a
# clock holds for every clock, one without a corner for every corner, and
# the last entry that applies wins.

set limit_names {
  CLOCK_MAX_SKEW        skew
  CLOCK_MAX_PORT_SKEW   port_skew
  CLOCK_MAX_PORT_OFFSET port_offset
  CLOCK_MAX_INSERTION   insertion
}
set limit_entries [dict create]
dict for {variable key} $limit_names {
  set entries {}
  foreach entry [setting $variable] {
    if {![regexp {^(?:([a-z]+):)?(?:([^=:]+)=)?([0-9]+(?:\.[0-9]*)?)$} $entry - entry_corner entry_clock value]} {
      stop "$variable entry '$entry' is not \[CORNER:\]\[CLOCK=\]PS"
    }
    if {$entry_corner ne "" && ![dict exists $tags $entry_corner]} {
      stop "$variable entry '$entry' names no corner"
    }
    lappend entries [list $entry_corner $entry_clock $value]
  }
  dict set limit_entries $key $entries
}

proc limit {key clock} {
  set found ""
  foreach entry [dict get $::limit_entries $key] {
    lassign $entry entry_corner entry_clock value
    if {($entry_corner eq "" || $entry_corner eq $::corner) &&
        ($entry_clock eq "" || $entry_clock eq $clock)} {
      set found $value
    }
  }
  return $found
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

if {$spef ne ""} {
  read_spef $spef
  set wires "extracted ([file tail $spef])"
} else {
  source $rc
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Behind the tree the port delays count from the mean arrival
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Internal latency of hardened tiles
# ============================================================================
# The tile's timing view gives the delay from its clock pin to its latest
# register as a max_clock_tree_path table over the pin's slew. It is read
# from the Liberty text, once a master.

proc liberty_values {text} {
  return [split [string map {\" "" " " "" \\ "" \n ""} $text] ,]
}

proc tree_path_table {file cell pin} {
  set channel [open $file r]
  set text [read $channel]
  close $channel

  if {![regexp -indices [format {cell\s*\(\s*"?%s"?\s*\)} $cell] $text cell_at]} {
    return {}
  }
  set cell_text [string range $text [lindex $cell_at 1] end]
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $pin] $cell_text pin_at]} {
    return {}
  }
  set pin_text [string range $cell_text [lindex $pin_at 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $pin_text next_at]} {
    set pin_text [string range $pin_text 0 [lindex $next_at 0]]
  }
  set pattern {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)}
  if {![regexp $pattern $pin_text - template values]} {
    return {}
  }
  set index {}
  set template_pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(([^)]*)\)} $template]
  if {$template ne "scalar" && ![regexp $template_pattern $text - index]} {
    return {}
  }
  return [list [liberty_values $index] [liberty_values $values]]
}

# Linear in the pin's slew, and straight on past either end of the table
proc table_value {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set tree_paths [dict create]

proc internal_latency {inst pin} {
  set cell [get_property $inst liberty_cell]
  set master [get_property $cell name]
  set port [get_property [get_property $pin liberty_port] name]
  set key $master/$port
  if {![dict exists $::tree_paths $key]} {
    dict set ::tree_paths $key [tree_path_table [get_property $cell filename] $master $port]
  }
  set table [dict get $::tree_paths $key]
  if {$table eq {}} {
    return ""
  }
  return [table_value $table [get_property $pin slew_max_rise]]
}

# ============================================================================
# Sinks
# ============================================================================
# A sink is an input pin that the cell's Liberty marks as a clock pin.
# Registers take the arrival of the edge that triggers them, every other
# sink the rising one. All arrivals are late, derates included.

set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
if {$clocks eq {}} {
  stop "the constraints define no clock with a source"
}

set falling [dict create]
foreach clock $clocks {
  foreach pin [all_registers -fall_clock [get_clocks $clock] -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# sinks: {clock kind}, list of {pin, arrival, instance name, pin arrival}
set sinks [dict create]
set untimed [dict create]
set tile_note ""

foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set inst [get_property $pin instance]
  set name [get_full_name $pin]
  set edge rise
  if {[get_property $inst is_clock_gate]} {
    set kind gates
  } elseif {[get_property $inst ref_name] in $tiles} {
    set kind tiles
  } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set kind srams
  } elseif {[get_property $pin is_register_clock]} {
    set kind registers
    if {[dict exists $falling $name]} {
      set edge fall
    }
  } else {
    set kind other
  }

  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    foreach clock [get_property $pin clocks] {
      dict incr untimed [get_name $clock]
    }
    continue
  }
  set pin_arrival $arrival
  if {$kind eq "tiles"} {
    set internal [internal_latency $inst $pin]
    if {$internal eq ""} {
      set tile_note "pin arrival only, the tile's view gives no clock tree path"
    } else {
      set arrival [expr {$arrival + $internal}]
      if {$tile_note eq ""} {
        set tile_note "pin arrival plus the view's max_clock_tree_path"
      }
    }
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_name $clock] $kind] [list $pin $arrival [get_full_name $inst] $pin_arrival]
  }
}

# ============================================================================
# Tree
# ============================================================================
# Walks back from the sinks' nets through buffers, inverters and clock
# gates to the source. A clock has a tree when every sink has at least one
# buffer or inverter between it and the source.

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [list pin $pin]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    return [list port $port]
  }
  return {none {}}
}

# Buffers and inverters above a net, and the depth of buffers to the source
proc walk_up {net} {
  set key [get_full_name $net]
  if {[dict exists $::net_depth $key]} {
    return [dict get $::net_depth $key]
  }
  dict set ::net_depth $key -1
  lassign [net_driver $net] kind driver
  set depth -1
  if {$kind eq "port"} {
    set depth 0
  } elseif {$kind eq "pin"} {
    set inst [get_property $driver instance]
    set buffer [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
    if {$buffer || [get_property $inst is_clock_gate]} {
      foreach input [get_pins -of_objects $inst -filter "direction==input"] {
        if {$buffer || [get_property $input is_clock]} {
          set upper [get_property $input net]
          if {$upper ne ""} {
            set depth [walk_up $upper]
          }
          break
        }
      }
      if {$buffer} {
        dict set ::tree_cells [get_full_name $inst] 1
        if {$depth >= 0} {
          incr depth
        }
      }
    }
  }
  dict set ::net_depth $key $depth
  return $depth
}

# ============================================================================
# Port registers
# ============================================================================
# Registers that capture from an input port or launch to an output port on
# arcs that the mode leaves enabled

set port_registers [dict create]
set data_inputs [all_inputs -no_clocks]
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}
if {[llength [all_outputs]]} {
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}

# ============================================================================
# Figures
# ============================================================================

proc spread {values} {
  if {$values eq {}} {
    return {}
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc figure {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format %.1f $value]
}

set rows {}
set kind_rows {}
foreach clock $clocks {
  set counts [dict create registers 0 gates 0 srams 0 tiles 0 other 0]
  set register_arrivals {}
  set port_arrivals {}
  set ::net_depth [dict create]
  set ::tree_cells [dict create]
  set unbuffered 0
  set depths {}

  foreach kind [dict keys $counts] {
    if {![dict exists $sinks [list $clock $kind]]} {
      continue
    }
    set entries [dict get $sinks [list $clock $kind]]
    dict set counts $kind [llength $entries]
    set pin_arrivals {}
    foreach entry $entries {
      lassign $entry pin arrival inst pin_arrival
      lappend pin_arrivals $pin_arrival
      if {$kind in {registers tiles}} {
        lappend register_arrivals $arrival
        if {[dict exists $port_registers $inst]} {
          lappend port_arrivals $arrival
        }
      }
      set depth [walk_up [get_property $pin net]]
      if {$depth == 0} {
        incr unbuffered
      }
      if {$depth >= 0} {
        lappend depths $depth
      }
    }
    lassign [spread $pin_arrivals] kind_first kind_mean kind_last
    lappend kind_rows [list $clock $kind [llength $entries] \
      [figure $kind_first] [figure $kind_mean] [figure $kind_last] [figure [expr {$kind_last - $kind_first}]]]
  }
  set sink_count [expr {[dict get $counts registers] + [dict get $counts gates] +
                        [dict get $counts srams] + [dict get $counts tiles]}]
  set buffers [dict size $::tree_cells]

  lassign [spread $register_arrivals] first mean last
  set skew ""
  if {$register_arrivals ne {}} {
    set skew [expr {$last - $first}]
  }
  set port_skew ""
  set port_offset ""
  if {$port_arrivals ne {}} {
    lassign [spread $port_arrivals] port_first - port_last
    set port_skew [expr {$port_last - $port_first}]
    set port_offset [expr {max($port_last - $mean, $mean - $port_first)}]
  }
  set depth_range "--"
  if {$depths ne {}} {
    set depth_range "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
  }

  lappend rows [list $clock [dict get $counts registers] [dict get $counts gates] \
    [dict get $counts srams] [dict get $counts tiles] $buffers $depth_range \
    [figure $first] [figure $mean] [figure $last] [figure $skew] \
    [llength $port_arrivals] [figure $port_skew] [figure $port_offset]]

  # Checks
  if {$sink_count == 0} {
    fail "$clock has no sinks"
    continue
  }
  if {[dict exists $untimed $clock]} {
    fail "$clock reaches [dict get $untimed $clock] clock pins without an arrival"
  }
  if {$buffers == 0} {
    fail "$clock has no tree: no buffer or inverter drives its sinks (ideal clock)"
  } elseif {$unbuffered > 0} {
    fail "$clock has $unbuffered sinks with no buffer between them and the source"
  }
  if {$register_arrivals eq {}} {
    fail "$clock reaches no register"
  }
  foreach {key value text} [list skew $skew "skew" port_skew $port_skew "port register skew" \
                              port_offset $port_offset "port register offset from the mean" \
                              insertion $last "insertion delay"] {
    set bound [limit $key $clock]
    if {$bound ne "" && $value ne "" && $value > $bound} {
      fail [format "%s %s %.1f ps exceeds %s ps at %s" $clock $text $value $bound $corner]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set design [[ord::get_db_block] getName]
puts ""
puts "clock_report: $design, [file tail $::env(CLOCK_DB)], $corner corner ([dict get $tags $corner]), mode $mode"
puts "Wires $wires. Late arrivals at the clock pins, derates included, in ps."
puts "Insertion and skew are over registers and tiles; port registers capture"
puts "from an input or launch to an output."
if {$tile_note ne ""} {
  puts "Tile insertion is the $tile_note."
}
puts ""
set format "%-10s %9s %6s %6s %6s %7s %6s   %7s %7s %7s %7s   %6s %7s %7s"
puts [format $format Clock Registers Gates SRAMs Tiles Buffers Depth \
  "Ins min" "Ins avg" "Ins max" Skew "Port" "P skew" "P offs"]
puts [string repeat - 118]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "Arrivals at the pins by kind of sink:"
puts ""
set format "%-10s %-10s %7s   %7s %7s %7s %7s"
puts [format $format Clock Kind Sinks Min Mean Max Spread]
puts [string repeat - 64]
foreach row $kind_rows {
  puts [format $format {*}$row]
}
puts ""

set limit_text {}
foreach clock $clocks {
  foreach {key text} {skew skew port_skew "port skew" port_offset "port offset" insertion insertion} {
    set bound [limit $key $clock]
    if {$bound ne ""} {
      lappend limit_text "$clock $text $bound"
    }
  }
}
if {$limit_text ne {}} {
  puts "Limits at $corner: [join $limit_text {, }] ps"
} else {
  puts "Limits at $corner: none given"
}

if {[llength $failures]} {
  foreach text $failures {
    puts "clock_report: FAIL $text"
  }
  puts "clock_report: FAIL [llength $failures] problems at $corner"
  exit 1
}
puts "clock_report: PASS [llength $clocks] clocks at $corner"
