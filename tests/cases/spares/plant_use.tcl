# ============================================================================
# plant_use.tcl    Routed level with two spares of a cluster used
# ============================================================================
# Deliberate test input for the spare check, made as a metal-only ECO would
# make it. In PLANT_CLUSTER the first NAND2 takes two signal nets near the
# cluster, and the first inverter takes the NAND2's output and drives one
# load of the first net in its place. With PLANT_OPEN=1 the inverter's
# output is left open, so the inverter is half-connected and held again
# as a left spare is. The database refuses to change a dont_touch cell or
# net, so the tie nets are released while the pins move off them and held
# again after, and the used spares stay released as the ECO may leave them.

read_db $::env(FAULT_IN)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set cluster $::env(PLANT_CLUSTER)
set open    [expr {[info exists ::env(PLANT_OPEN)] && $::env(PLANT_OPEN)}]

set nand [$block findInst ${cluster}_nand2_0]
set inv  [$block findInst ${cluster}_inv_0]
if {$nand eq "NULL" || $inv eq "NULL"} {
  error "plant_use: $cluster has no nand2_0 or inv_0"
}

# Cluster centre
set sum_x 0
set sum_y 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells
  }
}
set centre_x [expr {$sum_x / $cells}]
set centre_y [expr {$sum_y / $cells}]

# Signal nets driven by standard cells within 20 um, nearest first. A net
# qualifies when it is free to change and has a signal input of another
# standard cell among its loads.
proc signal_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" \
          && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      return $iterm
    }
  }
  return ""
}

set reach [expr {20 * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $centre_x, ([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$distance > $reach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] \
          || [llength [$net getBTerms]] || [signal_load $net] eq ""} {
      continue
    }
    lappend candidates [list $distance [$net getName] [$inst getName]]
  }
}

# The second net must not come from the load's own cell, which would close
# a loop through the two spares.
set first ""
set second ""
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance name driver
  if {$first eq ""} {
    set first [$block findNet $name]
    set load [signal_load $first]
  } elseif {$name ne [$first getName] && $driver ne [[$load getInst] getName]} {
    set second [$block findNet $name]
    break
  }
}
if {$second eq ""} {
  error "plant_use: fewer than 2 signal nets within 20 um of $cluster"
}

# Pin moves
proc move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

$nand setDoNotTouch 0
$inv setDoNotTouch 0
set gated [odb::dbNet_create $block ${cluster}_plant_gated]
move [$nand findITerm A] $first
move [$nand findITerm B] $second
move [$nand findITerm Y] $gated
move [$inv findITerm A] $gated
set target "open"
if {$open} {
  $inv setDoNotTouch 1
} else {
  set driven [odb::dbNet_create $block ${cluster}_plant_driven]
  move [$inv findITerm Y] $driven
  set target [[$load getInst] getName]/[[$load getMTerm] getName]
  move $load $driven
}
puts "plant_use: [$nand getName] on [$first getName] and [$second getName], [$inv getName] to $target"

write_db $::env(FAULT_OUT)
