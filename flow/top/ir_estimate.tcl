# ============================================================================
# ir_estimate.tcl    Static drop estimate of the placed top's grid
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW_DIR)/set_rc.tcl

set out_dir $::env(IR_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top's cells at an activity of 0.2, each tile as one block of assumed
# power and each SRAM at the specification's 5 mW. The sign-off analysis
# replaces all three with the power-virus run.

set tile_watts [expr {$::env(IR_TILE_MW) / 1000.0}]
set_power_activity -global -activity 0.2
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "bin_tile"} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $tile_watts -corner slow
  } elseif {$master in {fakeregfile_128x64 fakeram7_128x64}} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.005 -corner slow
  }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# One source a bump, of the pad's size, on the 50 um grid from IR_ORIGIN
# wherever the whole pad lies inside the L. The first net of IR_NETS takes
# the sites whose column and row add up to an even number.

lassign $::env(IR_ORIGIN) origin_x origin_y
lassign $::env(IR_NETS) even_net odd_net
lassign $::env(DIE_AREA) - - die_east - - - - - - die_top
set pitch 50.0
set half  8.0

proc inside_die {x y} {
  lassign $::env(DIE_AREA) - - east_x - - notch_y arm_x - - top_y
  if {$x < 0 || $y < 0 || $x > $east_x || $y > $top_y} {
    return 0
  }
  return [expr {$y <= $notch_y || $x <= $arm_x}]
}

set sources [dict create VDD {} VSS {}]
for {set column 0} {$origin_x + $column * $pitch + $half <= $die_east} {incr column} {
  for {set row 0} {$origin_y + $row * $pitch + $half <= $die_top} {incr row} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $row * $pitch}]
    set fits 1
    foreach dx [list -$half $half] {
      foreach dy [list -$half $half] {
        set fits [expr {$fits && [inside_die [expr {$x + $dx}] [expr {$y + $dy}]]}]
      }
    }
    if {$fits} {
      set net [expr {($column + $row) % 2 ? $odd_net : $even_net}]
      dict lappend sources $net [list $x $y]
    }
  }
}

set supply [dict create VDD 0.63 VSS 0.0]
dict for {net bumps} $sources {
  set channel [open $out_dir/$net.src w]
  foreach bump $bumps {
    puts $channel [format "%.3f, %.3f, %.1f, %.2f" {*}$bump [expr {2 * $half}] [dict get $supply $net]]
  }
  close $channel
  puts "ir_estimate: $net [llength $bumps] bumps from ($origin_x, $origin_y)"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# The worst drop of each net is reported for the tiles, the SRAMs and the
# top's own cells, with the place where it occurs.

set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $out_dir/$net.src -voltage_file $out_dir/$net.csv

  set worst [dict create]
  set channel [open $out_dir/$net.csv r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {$net eq "VDD" ? 0.63 - $voltage : $voltage}]
    if {[string match u_tile* $name]} {
      set kind tiles
    } elseif {[string match *u_macro* $name]} {
      set kind SRAMs
    } else {
      set kind cells
    }
    if {![dict exists $worst $kind] || [lindex [dict get $worst $kind] 0] < $drop} {
      dict set worst $kind [list $drop $name [string trim $x] [string trim $y]]
    }
  }
  close $channel

  foreach kind {tiles SRAMs cells} {
    lassign [dict get $worst $kind] drop name x y
    puts [format "ir_estimate: %s %-5s %5.2f%% at (%6.1f, %6.1f) %s" \
      $net $kind [expr {100.0 * $drop / 0.63}] $x $y $name]
  }
}
