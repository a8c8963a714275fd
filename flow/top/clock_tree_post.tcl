# ============================================================================
# clock_tree_post.tcl    SRAM clocks, port budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest flop on the same clock port, so
# that the SRAM is clocked with the registers that feed and read it.

proc clock_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_port_of [$input getNet]]
      }
    }
  }
  return ""
}

array set leaf_cache {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set port  [clock_port_of [$block findNet $net_name]]
  if {$port eq ""} {
    error "clock_tree_post: $inst_name/$pin_name was on $net_name, which no clock port drives"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach flop [$block getInsts] {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$flop getMaster] isCore] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {![string match *DF* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set leaf [$clock_pin getNet]
    set key [$leaf getName]
    if {![info exists leaf_cache($key)]} {
      set leaf_cache($key) [clock_port_of $leaf]
    }
    if {$leaf_cache($key) ne $port} {
      continue
    }
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    error "clock_tree_post: no flop on $port for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "clock_tree_post: %s/%s on %s, %.1f um from its flop" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------
# The tree step has left SDC_FILE unset, so the repository's constraints
# come in under a name of their own. With the tree marked as built they set
# the port delays against the registers' mean clock arrival.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "== clock tree before repair =="
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# The platform's bar on xp cells also takes the HB hold buffers, which
# serve the scan links and the SRAM inputs best.

unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== after repair =="
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
