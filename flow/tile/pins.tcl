# ============================================================================
# pins.tcl    Tile signal pins along the south edge
# ============================================================================
# Every signal pin sits on the south edge on M5, because the tiles stand in
# R0 and the top reaches them from the channel below. From west to east the
# edge carries the broadcast input, the clock and control pins, then the
# record stream. Each scan pair sits under the stripe of the tile in which
# its chain is stitched.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width  [expr {$die_right - $die_left}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Order along the edge
# ----------------------------------------------------------------------------

set broadcast [concat bc_valid [bus_bits bc_data 256] bc_credit]
set control   [concat [bus_bits tile_id 3] core_rst_n core_clk scan_en]
set record    [concat rec_credit rec_valid rec_last [bus_bits rec_data 64]]
set order     [concat $broadcast $control $record]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set slot [expr {int(round(($chain + 0.5) / $chains * [llength $order]))}]
  set order [linsert $order $slot "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
foreach port $ports {
  if {$port ni $order} {
    error "pins.tcl: port $port has no place on the edge"
  }
}
foreach port $order {
  if {$port ni $ports} {
    error "pins.tcl: port $port is not in the netlist"
  }
}

# ----------------------------------------------------------------------------
# Even spacing with the corners kept clear
# ----------------------------------------------------------------------------

set corner_keepout 2.0
set span  [expr {$die_width - 2 * $corner_keepout}]
set pitch [expr {$span / [llength $order]}]

set index 0
foreach port $order {
  set x [expr {$die_left + $corner_keepout + ($index + 0.5) * $pitch}]
  place_pin -pin_name $port -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  incr index
}

puts "pins.tcl: [llength $order] pins on the south edge, [format %.3f $pitch] um apart"
