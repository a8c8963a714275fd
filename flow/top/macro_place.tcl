# ============================================================================
# macro_place.tcl    Tile and SRAM placement of bin_top
# ============================================================================

set block [ord::get_db_block]

lassign $::env(CORE_AREA) core_west core_south core_east - - notch_y arm_east - - core_top
set row_pitch    $::env(TILE_ROW_PITCH)
set column_pitch $::env(TILE_COLUMN_PITCH)

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The halo lists the keep-out west, south, east and north of the placed macro
proc place {inst x y orientation halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $inst {*}[lmap side $halo { expr {round($side * $dbu)} }]
  puts [format "macro %-36s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Macros by master and index
# ----------------------------------------------------------------------------

set tiles    [dict create]
set buffers  [dict create]
set pointers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    bin_tile {
      regexp {u_tile(\d+)} $name - index
      dict set tiles $index $inst
    }
    fakeregfile_128x64 {
      regexp {u_wbuf(\d+)} $name - index
      dict set buffers $index $inst
    }
    fakeram7_128x64 {
      regexp {u_ptr(\d+)} $name - index
      dict set pointers $index $inst
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $buffers] != 8 || [dict size $pointers] != 2} {
  error "macro_place: found [dict size $tiles] tiles, [dict size $buffers] write buffers and [dict size $pointers] pointer SRAMs"
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Two columns of four in the long arm, all R0 with their pins facing south.
# Tile t stands in row t/2 and column t%2, so even tiles form the west column.

lassign [size_of [dict get $tiles 0]] tile_width tile_height
set channel [expr {$row_pitch - $tile_height}]
set gap     [expr {$column_pitch - $tile_width}]
if {$channel > 10.0 || $channel < 0.0 || $gap > 10.0 || $gap < 0.0} {
  error "macro_place: tile of $tile_width x $tile_height um leaves a channel of $channel um and a gap of $gap um"
}
if {$core_west + $column_pitch + $tile_width > $arm_east + 1e-6} {
  error "macro_place: the tile columns are wider than the arm"
}
if {$notch_y + 3 * $row_pitch + $tile_height > $core_top + 1e-6} {
  error "macro_place: the tile rows are taller than the arm"
}

dict for {index inst} $tiles {
  set x [expr {$core_west + ($index % 2) * $column_pitch}]
  set y [expr {$notch_y + ($index / 2) * $row_pitch}]
  place $inst $x $y R0 {1.08 1.08 1.08 1.08}
}

# ----------------------------------------------------------------------------
# Write buffers
# ----------------------------------------------------------------------------
# Four back-to-back pairs across the arm's width, flush with the south edge.
# The west SRAM of a pair (R0) faces the channel to its west and the east
# one (MY) the channel to its east, so each channel between pairs holds the
# pointers, length FIFOs and hold buffers of two SRAMs, and the two end
# channels those of one. The hub's corners then hold logic, not SRAMs, and
# every channel's rows stay over 14 um long, so they take taps. Pairs under
# the west column serve its tiles.

# The SRAM pins are 24 nm squares on the macro's edge. A pair's middle stands
# on the sites' grid at one phase of the M5 tracks (0.432 um, eight sites),
# at which the router reaches every pin of both SRAMs. At the other phases
# tried, it ran wires from the pins into the SRAMs' supply rails (run 009).
proc pair_middle {nominal} {
  set site [expr {int(floor($nominal / 0.054 + 1e-6))}]
  set site [expr {$site - (($site - 5) % 8)}]
  return [expr {$site * 0.054}]
}

lassign [size_of [dict get $buffers 0]] buffer_width buffer_height
set pair_pitch [expr {($arm_east - $core_west) / 4.0}]
set pairs {{0 2} {4 6} {1 3} {5 7}}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $pairs $pair] west east
  set middle [pair_middle [expr {$core_west + ($pair + 0.5) * $pair_pitch}]]
  place [dict get $buffers $west] [expr {$middle - $buffer_width}] $core_south R0 {2.16 0 0 1.08}
  place [dict get $buffers $east] $middle $core_south MY {0 0 2.16 1.08}
}

# ----------------------------------------------------------------------------
# Pointer SRAMs
# ----------------------------------------------------------------------------
# Stacked near the east end of the hub, R0 with their pins facing the list
# logic to the west. The stack stands 19.44 um (45 periods of the pin phase
# above) in from the east edge, between the bump columns at x 225 and 275 um,
# which carry different nets. Flush with the edge, the upper SRAM lay about
# 57 um from the nearest VSS bump and read 1.83% of VSS drop (run 010). The
# upper one stays on the M4 track grid.

lassign [size_of [dict get $pointers 0]] pointer_width pointer_height
set pointer_x [snap_down [expr {$core_east - $pointer_width - 19.44}] 0.054]
set upper_y   [snap_down [expr {$notch_y - $pointer_height}] 0.048]
if {$upper_y < $core_south + $pointer_height} {
  error "macro_place: the hub is too low for two pointer SRAMs"
}
# Rows run on both sides of the stack, and the grid builder refuses a halo
# that reaches over them, so the pin side keeps the rows' own 1.62 um.
place [dict get $pointers 0] $pointer_x $core_south R0 {1.62 0 0 0}
place [dict get $pointers 1] $pointer_x $upper_y R0 {1.62 0 0 0}
