# ============================================================================
# clock_tree_post.tcl    SRAM clocks, port budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin gets a buffer of its own, driven from the net that drives the
# leaf buffer of the nearest flop on the same clock port, so that the SRAM
# is clocked with the registers that feed and read it. An SRAM clock pin
# loads 25 fF, as much as a whole leaf of flops, so it is not hung on the
# leaf net itself.

# The clock port behind a net, through buffers and inverters only, so that
# a flop behind a clock gate gives none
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
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_port_of [$input getNet]]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffers 0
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

  set leaf_driver ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [[$leaf_driver findITerm A] getNet] eq "NULL"} {
    error "clock_tree_post: [$best getName] has no clock buffer driving it"
  }
  set parent [[$leaf_driver findITerm A] getNet]

  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$sram_buffers"]
  set net    [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the SRAM and its halo; legalized below
  set master_width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] inst_x inst_y
  if {$pin_x < $inst_x + $master_width / 2} {
    set buffer_x [expr {$pin_x - round(3.0 * $dbu)}]
  } else {
    set buffer_x [expr {$pin_x + round(2.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock_tree_post: %s/%s on %s behind %s, %.1f um from its flop" $inst_name $pin_name \
    [$buffer getName] [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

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

# Flat timing of both routed levels counts the tiles' registers, 95% of
# all, into the mean clock arrival that the port budgets count from, and
# the tree reaches them about 7 ps before the top's own registers at FF.
# The primitive stream's inputs are therefore repaired against a minimum
# delay 10 ps under the SDC's, whose budgets stay as they are.
set port_hold_margin 10.0
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_hold_margin}] \
  [get_ports {prim_valid prim_data*}]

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
