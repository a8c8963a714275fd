# ============================================================================
# plant_swaps.tcl    Swap list that breaks setup and a footprint
# ============================================================================
# Deliberate test input for the final check of the Vt recovery. Every data
# cell of the setup unit, which holds the tile's worst setup paths, goes to
# RVT, and one inverter is widened from x1 to x2.

read_db $::env(FAULT_IN)

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set channel [open $::env(FAULT_OUT) w]
set slowed 0
set widened ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || [on_clock $inst]} {
    continue
  }
  if {$widened eq "" && [regexp {^INVx1_ASAP7_75t_(L|SL)$} $master -> vt]} {
    puts $channel "$name $master INVx2_ASAP7_75t_$vt"
    set widened $name
    continue
  }
  if {[string match u_setup.* $name] && [regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base]} {
    puts $channel "$name $master ${base}_ASAP7_75t_R"
    incr slowed
  }
}
close $channel
puts "plant_swaps: $slowed setup cells to RVT, $widened widened"
