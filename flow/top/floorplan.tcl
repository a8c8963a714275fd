# ============================================================================
# floorplan.tcl    Scan flops, pins and port regions of bin_top
# ============================================================================

source $::env(SCAN_SCRIPTS_DIR)/scan_swap.tcl

lassign $::env(DIE_AREA) - - - - - notch_edge arm_edge - - die_top
lassign $::env(CORE_AREA) core_west - - - - notch_y arm_east - - core_top

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on M5 tracks along a horizontal edge, from west to east. The shape
# is given so that a pin on the notch's edge is not pulled to the die's
# bounding box; side is 1 for a pin hanging below the edge, -1 above it.
# The router keeps end-of-line spacing from the notch as from an
# obstruction, so pins there stand inset microns inside the edge.
proc place_along {ports start step edge_y side {inset 0.0}} {
  set length 0.096
  set x $start
  set y [expr {$edge_y - $side * ($length / 2 + $inset)}]
  foreach port $ports {
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $track_x $y] -pin_size [list 0.024 $length]
    set x [expr {$x + $step}]
  }
}

# ----------------------------------------------------------------------------
# AXI4 write master
# ----------------------------------------------------------------------------
# North edge of the long arm, toward the L2 router, spread over the arm's
# width above the register-slice strip. The handshake pins come last, at the
# east end, nearest the AXI reset pin (see below).

set axi_handshake [ports_of {m_axi_awvalid m_axi_awready m_axi_wvalid m_axi_wready m_axi_bvalid m_axi_bready}]
set axi_ports {}
foreach port [concat [ports_of {m_axi_aw*}] [ports_of {m_axi_w*}] [ports_of {m_axi_b*}]] {
  if {$port ni $axi_handshake} {
    lappend axi_ports $port
  }
}
lappend axi_ports {*}$axi_handshake
set axi_step [expr {($arm_east - $core_west) / [llength $axi_ports]}]
place_along $axi_ports [expr {$core_west + $axi_step / 2}] $axi_step $die_top 1

# ----------------------------------------------------------------------------
# Primitive stream
# ----------------------------------------------------------------------------
# Hub's north edge, the notch's south edge, starting just east of the inner
# corner, three tracks apart

set prim_ports [concat [ports_of {prim_valid prim_ready}] [ports_of {prim_data*}]]
place_along $prim_ports [expr {$arm_edge + 1.0}] 0.144 $notch_edge 1 0.096

# ----------------------------------------------------------------------------
# Clocks, resets and scan
# ----------------------------------------------------------------------------
# South edge of the hub, east of the write-buffer SRAMs

set south_ports [concat \
  [ports_of {core_rst_n}] \
  [ports_of {scan_en scan_mode}] \
  [ports_of {scan_in*}] \
  [ports_of {scan_out*}]]
place_along $south_ports [expr {$arm_edge + 1.0}] 0.192 0.0 -1

# axi_rst_n resets the drainer and lists in the hub and the register slice
# in the strip, about 420 um apart. It enters between them, halfway up the
# arm's inner edge, on M4 in the middle channel, inset like the notch's
# other pins.
set tile_height [expr {[[[ord::get_db] findMaster bin_tile] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set middle_south [expr {$notch_y + $::env(TILE_ROW_PITCH) + $tile_height}]
set middle_north [expr {$notch_y + 2 * $::env(TILE_ROW_PITCH)}]
set middle_y     [expr {($middle_south + $middle_north) / 2}]
set reset_y      [expr {0.012 + round(($middle_y - 0.012) / 0.048) * 0.048}]
place_pin -pin_name axi_rst_n -layer M4 -location [list [expr {$arm_edge - 0.144}] $reset_y] \
  -pin_size {0.096 0.024}

# Both clocks enter beside it. From the hub's south edge the trees reached
# the slice 520 um away, with 460 to 600 ps of insertion that was mostly
# unshared under the derate. From here the farthest register of either
# clock is about 440 um away.
set clock_offset 0.96
place_pin -pin_name axi_clk -layer M4 -location [list [expr {$arm_edge - 0.144}] [expr {$reset_y + $clock_offset}]] \
  -pin_size {0.096 0.024}
place_pin -pin_name core_clk -layer M4 -location [list [expr {$arm_edge - 0.144}] [expr {$reset_y - $clock_offset}]] \
  -pin_size {0.096 0.024}

# Every port must have a place on one of the edges above
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$port getName] has no pin"
  }
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Timing-driven placement pulls registers toward their loads, so the port
# registers and the AXI path's stage are held where the plan puts them. A
# region keeps every other cell out during global placement, so each one
# leaves room beside it, and global_place.tcl removes them all afterwards
# so that repair and legalization may use every row.

proc confine {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found == 0} {
      error "floorplan: no instance matches $pattern"
    }
    puts "floorplan: $found instances of $pattern in $name"
  }
}

# The primitive input register under its pins, with the distributor's credit
# counters, because ready is worked out from both in one cycle. Four rows
# under the pins are kept for the port buffers.
set prim_end [expr {$arm_edge + 1.0 + 0.144 * [llength $prim_ports]}]
confine input_region {u_input.* u_distributor.credit_*} \
  $arm_east [expr {$notch_y - 22.0}] [expr {$prim_end + 10.0}] [expr {$notch_y - 1.08}]

# The AXI register slice in the strip above the top tile row, below six rows
# kept for the port buffers
set strip_south [expr {$notch_y + 3 * $::env(TILE_ROW_PITCH) + $tile_height}]
confine slice_region u_drainer.u_slice.* $core_west $strip_south $arm_east [expr {$core_top - 1.62}]

# The AXI path's stage halves the climb from the drainer to the slice. It
# takes the south half of the middle channel, and leaves the north half by
# the pins of tiles 4 and 5 to their broadcast and record registers.
confine stage_region u_drainer.u_stage.* $core_west $middle_south $arm_east $middle_y
