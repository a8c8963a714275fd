# ============================================================================
# check_spares.tcl    Spare cell clusters of a routed level
# ============================================================================

set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "spare_check: FAIL $text"
}

# Inputs: SPARE_DB and SPARE_TABLE, the insertion's cluster table, with
# SPARE_REGIONS for the regions that must hold a cluster, SPARE_AREAS=1 at
# the top and SPARE_SUMMARY for the table of the integration notes
foreach name {SPARE_DB SPARE_TABLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "spare_check: FAIL $name is not set or names no file"
    exit 1
  }
}
set regions {}
if {[info exists ::env(SPARE_REGIONS)]} {
  set regions $::env(SPARE_REGIONS)
}
set check_areas [expr {[info exists ::env(SPARE_AREAS)] && $::env(SPARE_AREAS)}]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every spare within tie_reach of both ties of its cluster, and a cluster
# within sram_reach of every SRAM at the top, both in um
set tie_reach  10.0
set sram_reach 15.0

# ============================================================================
# Cluster mix
# ============================================================================

set mix {
  inv    INVx1_ASAP7_75t_L    2
  buf    BUFx2_ASAP7_75t_L    1
  nand2  NAND2x1_ASAP7_75t_L  2
  nor2   NOR2x1_ASAP7_75t_L   2
  nand3  NAND3x1_ASAP7_75t_L  1
  nor3   NOR3x1_ASAP7_75t_L   1
  and2   AND2x2_ASAP7_75t_L   1
  or2    OR2x2_ASAP7_75t_L    1
  aoi21  AOI21x1_ASAP7_75t_L  1
  oai21  OAI21x1_ASAP7_75t_L  1
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  mux    AO22x1_ASAP7_75t_L   1
  xor    XOR2x2_ASAP7_75t_L   1
  xnor   XNOR2x2_ASAP7_75t_L  1
  flop   SDFHx1_ASAP7_75t_L   2
  tiehi  TIEHIx1_ASAP7_75t_L  1
  tielo  TIELOx1_ASAP7_75t_L  1
}
set cluster_size 0
foreach {kind master count} $mix {
  set master_of($kind) $master
  set count_of($kind) $count
  incr cluster_size $count
}

# ============================================================================
# Insertion table
# ============================================================================

set listed {}
set table_channel [open $::env(SPARE_TABLE)]
set line_number 0
while {[gets $table_channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(spare_\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[0-9]+$} $line -> \
          cluster region unit area clock]} {
    fail "$::env(SPARE_TABLE):$line_number cannot be read: $line"
    continue
  }
  lappend listed $cluster
  set unit_of($cluster) $unit
}
close $table_channel
if {[llength $listed] == 0} {
  fail "$::env(SPARE_TABLE) lists no cluster"
}

# ============================================================================
# Spares in the database
# ============================================================================
# Names are spare_REGION_N_KIND_I, and REGION may hold underscores

set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_(.+)_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster region kind]} {
    fail "$name is named as no spare of a cluster"
    continue
  }
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster {}
    set region_of($cluster) $region
  }
  dict lappend clusters $cluster [list $kind $inst]
}

foreach cluster $listed {
  if {![dict exists $clusters $cluster]} {
    fail "cluster $cluster of the insertion table is missing"
  }
}
foreach cluster [dict keys $clusters] {
  if {$cluster ni $listed} {
    fail "cluster $cluster is not in the insertion table"
  }
}

# ============================================================================
# Each cluster
# ============================================================================

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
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
      return [clock_port [$input getNet]]
    }
  }
  return ""
}

# Drivers of a net other than the terminal of the given id
proc drivers {net id} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getId] != $id && [$iterm getIoType] in {OUTPUT INOUT}} {
      lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set spare_total 0
set flop_total 0
set kind_total [dict create]
set used_kinds [dict create]
dict for {cluster members} $clusters {
  set kinds [dict create]
  set ties [dict create]
  foreach member $members {
    lassign $member kind inst
    dict lappend kinds $kind $inst
    if {$kind in {tiehi tielo}} {
      dict set ties $kind $inst
    }
  }

  # Mix
  foreach kind [dict keys $kinds] {
    if {![info exists master_of($kind)]} {
      fail "$cluster holds a spare of unknown kind $kind"
    }
  }
  foreach {kind master count} $mix {
    set found [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    if {$found != $count} {
      fail "$cluster holds $found $kind, not $count"
    }
    if {![dict exists $kinds $kind]} {
      continue
    }
    foreach inst [dict get $kinds $kind] {
      if {[[$inst getMaster] getName] ne $master} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
    }
  }

  # Ties, their nets held from repair
  set tie_nets {}
  dict for {kind tie} $ties {
    if {![$tie isDoNotTouch]} {
      fail "[$tie getName] is not dont_touch"
    }
    set net ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      fail "[$tie getName] drives no net"
      continue
    }
    if {![$net isDoNotTouch]} {
      fail "tie net [$net getName] of $cluster is not dont_touch"
    }
    foreach iterm [$net getITerms] {
      if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
        fail "tie net [$net getName] of $cluster reaches [[$iterm getInst] getName]"
      }
    }
    dict set tie_nets [$net getName] $kind
  }

  # Each spare used or left. A used spare drives loads and may have its
  # inputs on signal nets. A left one keeps its inputs on the ties and its
  # output open, and the dont_touch it was inserted with.
  set clocks {}
  set points {}
  set used_cells {}
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    incr spare_total
    dict incr kind_total $kind
    lappend points [center $inst]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus]"
    }
    if {$kind in {tiehi tielo}} {
      continue
    }
    if {$kind eq "flop"} {
      incr flop_total
    }

    # Output
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set others [drivers $net [$iterm getId]]
      if {[llength $others]} {
        fail "output [[$iterm getMTerm] getName] of $name shares [$net getName] with [join $others {, }]"
      }
      set loads 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          incr loads
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
      if {$loads > 0} {
        set used 1
        puts "spare_check: $name ($kind) is used, it drives $loads loads on [$net getName]"
      }
    }
    if {$used} {
      lappend used_cells $name
      dict incr used_kinds $kind
    } elseif {$kind eq "flop"} {
      if {[$inst isDoNotTouch]} {
        fail "spare flop $name is dont_touch, which stops the clock tree builder"
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }

    # Inputs
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$kind eq "flop" && $pin eq "CLK"} {
        set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
        if {$port eq ""} {
          fail "spare flop $name is not clocked from a clock port"
        } else {
          lappend clocks $port
        }
        continue
      }
      if {$net eq "NULL"} {
        if {$used} {
          fail "input $pin of used spare $name is unconnected"
        } else {
          fail "input $pin of $name is not tied to its cluster's ties"
        }
      } elseif {[dict exists $tie_nets [$net getName]]} {
        if {!$used && $kind eq "flop" && [dict get $tie_nets [$net getName]] ne "tielo"} {
          fail "input $pin of spare flop $name is not tied low"
        }
      } elseif {!$used} {
        fail "$name is half-connected, input $pin is on [$net getName] and its output is open"
      } elseif {[llength [drivers $net [$iterm getId]]] == 0} {
        fail "input $pin of used spare $name is on [$net getName], which nothing drives"
      }
    }
  }
  set used_of($cluster) $used_cells

  # Reach of the ties
  dict for {kind tie} $ties {
    lassign [center $tie] tie_x tie_y
    foreach member $members {
      lassign [center [lindex $member 1]] x y
      set distance [expr {hypot($x - $tie_x, $y - $tie_y) / $dbu}]
      if {$distance > $tie_reach} {
        fail [format "%s is %.1f um from %s, over %.1f um" [[lindex $member 1] getName] $distance [$tie getName] $tie_reach]
      }
    }
  }

  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set location($cluster) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set clocks_of($cluster) [join [lsort -unique $clocks] ,]
  set size_of($cluster) [llength $members]
}

# ============================================================================
# Regions
# ============================================================================

set clusters_in [dict create]
set spares_in [dict create]
set used_in [dict create]
foreach cluster [dict keys $clusters] {
  dict incr clusters_in $region_of($cluster)
  dict incr spares_in $region_of($cluster) $size_of($cluster)
  dict incr used_in $region_of($cluster) [llength $used_of($cluster)]
}
foreach region $regions {
  if {![dict exists $clusters_in $region] || [dict get $clusters_in $region] == 0} {
    fail "region $region has no cluster"
  }
}

# ============================================================================
# Areas of the top
# ============================================================================
# The hub below the tiles, every channel between tile rows, the strip above
# them and the surroundings of each SRAM

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set areas {}
if {$check_areas} {
  set core [$block getCoreArea]
  set rows [dict create]
  set columns [dict create]
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "bin_tile"} {
      dict set rows [$box yMin] [$box yMax]
      dict set columns [$box xMin] [$box xMax]
    } else {
      lappend srams $inst
    }
  }
  if {[dict size $rows] < 2 || [dict size $columns] != 2 || [llength $srams] == 0} {
    fail "the top holds [dict size $rows] tile rows, [dict size $columns] tile columns and [llength $srams] SRAMs"
  } else {
    set bottoms [lsort -integer [dict keys $rows]]
    set wests   [lsort -integer [dict keys $columns]]
    set east    [dict get $columns [lindex $wests end]]
    lappend areas [list hub [$core xMin] [$core yMin] [$core xMax] [lindex $bottoms 0]]
    set gaps {}
    for {set row 1} {$row < [llength $bottoms]} {incr row} {
      lappend gaps channel$row [dict get $rows [lindex $bottoms [expr {$row - 1}]]] [lindex $bottoms $row]
    }
    lappend gaps strip [dict get $rows [lindex $bottoms end]] [$core yMax]
    foreach {name south north} $gaps {
      lappend areas [list $name [$core xMin] $south $east $north]
    }
    set reach [expr {round($sram_reach * $dbu)}]
    foreach sram $srams {
      set label [string map {\\ {}} [$sram getName]]
      regexp {u_(wbuf[0-9]+|ptr[0-9]+)} $label -> label
      set box [$sram getBBox]
      lappend areas [list sram_$label [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  foreach area $areas {
    set held 0
    foreach cluster [dict keys $clusters] {
      if {[inside $location($cluster) [lrange $area 1 4]]} {
        incr held
      }
    }
    if {$held == 0} {
      fail "area [lindex $area 0] holds no cluster"
    } else {
      puts "spare_check: area [lindex $area 0] holds $held clusters"
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

if {[info exists ::env(SPARE_SUMMARY)] && $::env(SPARE_SUMMARY) ne ""} {
  set channel [open $::env(SPARE_SUMMARY) w]
  puts $channel "# cluster\tregion\tunit\tarea\tsrams\tclock\tx_um\ty_um\tcells\tused"
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set coarse "-"
    set near {}
    foreach area $areas {
      if {![inside $location($cluster) [lrange $area 1 4]]} {
        continue
      }
      if {[string match sram_* [lindex $area 0]]} {
        lappend near [string range [lindex $area 0] 5 end]
      } elseif {$coarse eq "-"} {
        set coarse [lindex $area 0]
      }
    }
    lassign $location($cluster) x y
    set unit [expr {[info exists unit_of($cluster)] ? $unit_of($cluster) : "-"}]
    puts $channel [join [list $cluster $region_of($cluster) $unit $coarse \
      [expr {[llength $near] ? [join [lsort -dictionary $near] ,] : "-"}] $clocks_of($cluster) \
      [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $size_of($cluster) \
      [expr {[llength $used_of($cluster)] ? [join [lsort -dictionary $used_of($cluster)] ,] : "-"}]] \t]
  }
  puts $channel "# mix\t[join [lmap {kind master count} $mix { list $kind $master $count }] \t]"
  close $channel
}

# ============================================================================
# Use
# ============================================================================

set used_total 0
foreach region [lsort -dictionary [dict keys $clusters_in]] {
  set spares [dict get $spares_in $region]
  set used [dict get $used_in $region]
  incr used_total $used
  puts "spare_check: region $region holds [dict get $clusters_in $region] clusters"
  puts "spare_check: region $region uses $used of $spares spares, [expr {$spares - $used}] left"
}
foreach {kind master count} $mix {
  if {$kind in {tiehi tielo} || ![dict exists $kind_total $kind]} {
    continue
  }
  set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  set spares [dict get $kind_total $kind]
  puts "spare_check: kind $kind uses $used of $spares spares, [expr {$spares - $used}] left"
}
puts "spare_check: [$block getName] uses $used_total of $spare_total spares, [expr {$spare_total - $used_total}] left"
if {$failures} {
  puts "spare_check: FAIL, $failures problems with the spares of [$block getName] in $::env(SPARE_DB)"
  exit 1
}
puts [format "spare_check: PASS, %d clusters of %d cells in %s, %d spares of which %d flops" \
  [dict size $clusters] $cluster_size [$block getName] $spare_total $flop_total]
