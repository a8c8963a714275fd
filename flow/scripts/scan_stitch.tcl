# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Each clock port with the chains that it owns, as core_clk:64,65 axi_clk:68.
# Chain n runs from scan_in[n] to scan_out[n].
set chain_spec $::env(SCAN_CHAINS)
set max_length 1500
if {[info exists ::env(SCAN_MAX_LENGTH)]} {
  set max_length $::env(SCAN_MAX_LENGTH)
}
set in_port  scan_in
set out_port scan_out
set band     [expr {2 * 0.270 * $dbu}]

set buffer_master BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is traced back through buffers, inverters and clock gates
# to its port.

proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst  [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_root_cache($net) $root
  return $root
}

array set flops_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root ""
  if {$clock_net ne "NULL"} {
    set root [clock_root $clock_net]
  }
  if {$root eq ""} {
    error "scan_stitch: the clock of [$inst getName] comes from no port"
  }
  lappend flops_of($root) $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops of one clock are cut into vertical stripes of equal count, one a
# chain. Each chain climbs the west half of its stripe and comes back down
# the east half, so both of its ends lie near the south edge. A synchronizer
# flop (capture_q, sync_q) is moved away from either end.

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bus bits keep the escape of their bracket in the database (sync_q\[0\]).
proc is_synchronizer {inst} {
  regexp {(^|[./])(capture_q|sync_q)(\\?\[|$|\$|[./])} [$inst getName]
}

# Rows of the band are walked in alternating directions.
proc serpentine {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap item $sorted { lindex $item 2 }
}

proc move_inward {chain} {
  set count [llength $chain]
  if {$count < 3} {
    return $chain
  }
  foreach end [list 0 [expr {$count - 1}]] step {1 -1} {
    if {![is_synchronizer [lindex $chain $end]]} {
      continue
    }
    for {set other [expr {$end + $step}]} {$other > 0 && $other < $count - 1} {incr other $step} {
      if {![is_synchronizer [lindex $chain $other]]} {
        set swap [lindex $chain $other]
        lset chain $other [lindex $chain $end]
        lset chain $end $swap
        break
      }
    }
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the procedures below
# fetch the block themselves.
proc new_buffer {name bterm master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The net that the first flop's SI reads: behind the port's buffer if the
# flow put one there, else behind a new one.
proc chain_head {in_port number buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "${in_port}\[$number\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port ${in_port}\[$number\]"
  }
  set net [port_net $bterm]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  set buffer [new_buffer "${in_port}_${number}_buffer" $bterm $buffer_master]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "${in_port}_${number}_head"]
  [$buffer findITerm Y] connect $head
  return $head
}

# Hands the port over from its tie cell to the last flop's QN.
proc chain_tail {out_port number last_net buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "${out_port}\[$number\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port ${out_port}\[$number\]"
  }
  set net [port_net $bterm]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $last_net
    remove_if_unread $tie_net
    return
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [new_buffer "${out_port}_${number}_buffer" $bterm $buffer_master]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
}

proc remove_if_unread {net} {
  if {$net eq "NULL"} {
    return
  }
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set failures {}
foreach item $chain_spec {
  lassign [split $item :] clock numbers
  set numbers [split $numbers ,]
  if {![info exists flops_of($clock)]} {
    error "scan_stitch: no scan flop is clocked from $clock"
  }
  set flops $flops_of($clock)
  unset flops_of($clock)

  set keyed [lmap inst $flops { list [lindex [center $inst] 0] $inst }]
  set flops [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $flops]
  set chains [llength $numbers]

  for {set index 0} {$index < $chains} {incr index} {
    set first [expr {$index * $total / $chains}]
    set last  [expr {($index + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set chain [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $stripe $half end] $band 0]]
    set chain [move_inward $chain]
    set number [lindex $numbers $index]

    set net [chain_head $in_port $number $buffer_master]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $inst]
    }
    chain_tail $out_port $number $net $buffer_master

    set length [llength $chain]
    puts "scan_stitch: chain $number on $clock holds $length flops"
    if {$length > $max_length} {
      lappend failures "chain $number holds $length flops, over $max_length"
    }
  }
}

# The new port buffers join the supply nets by the grid's own rules
global_connect

foreach clock [array names flops_of] {
  lappend failures "[llength $flops_of($clock)] scan flops on $clock belong to no chain"
}
foreach failure $failures {
  puts "scan_stitch: $failure"
}
