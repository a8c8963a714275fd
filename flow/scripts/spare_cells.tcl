# ============================================================================
# spare_cells.tcl    Spare cell clusters for metal-only ECOs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Units as label=prefix, e.g. setup=u_setup or reader0=u_drainer.reader[0].u_reader
set spare_fraction $::env(SPARE_FRACTION)
set spare_units    $::env(SPARE_UNITS)

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------
# Kind, master, count and the inputs tied high, every other input being
# tied low. Inputs of an AND are tied high and those of an OR low, so that
# an ECO can take a gate with fewer inputs than it has and leave the rest on
# their ties. ASAP7 has no multiplexer cell, so mux is an AO22x1 that takes
# one of the inverters on its select.

set spare_mix {
  inv    INVx1_ASAP7_75t_L    2 {}
  buf    BUFx2_ASAP7_75t_L    1 {}
  nand2  NAND2x1_ASAP7_75t_L  2 {A B}
  nor2   NOR2x1_ASAP7_75t_L   2 {}
  nand3  NAND3x1_ASAP7_75t_L  1 {A B C}
  nor3   NOR3x1_ASAP7_75t_L   1 {}
  and2   AND2x2_ASAP7_75t_L   1 {A B}
  or2    OR2x2_ASAP7_75t_L    1 {}
  aoi21  AOI21x1_ASAP7_75t_L  1 {A1 A2}
  oai21  OAI21x1_ASAP7_75t_L  1 {B}
  aoi22  AOI22x1_ASAP7_75t_L  1 {A1 A2 B1 B2}
  oai22  OAI22x1_ASAP7_75t_L  1 {}
  mux    AO22x1_ASAP7_75t_L   1 {A1 A2 B1 B2}
  xor    XOR2x2_ASAP7_75t_L   1 {}
  xnor   XNOR2x2_ASAP7_75t_L  1 {}
  flop   SDFHx1_ASAP7_75t_L   2 {}
}
set tie_high_master TIEHIx1_ASAP7_75t_L
set tie_low_master  TIELOx1_ASAP7_75t_L

set cluster_size 2
foreach {kind master count high} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare_cells: no master $master"
  }
  incr cluster_size $count
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Row segments by height. Global placement leaves some cells over the
# macros, which no cluster may follow, and a cluster is laid over three
# adjacent rows that reach its centre.

set core_y [[$block getCoreArea] yMin]
set row_height 0
set site_width 0
array set row_segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  lappend row_segments($row_y) [list $row_x $row_end [$row getOrient]]
}

proc spare_row_at {segments_name y x} {
  upvar 1 $segments_name segments
  if {![info exists segments($y)]} {
    return ""
  }
  foreach segment $segments($y) {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x <= $x1} {
      return $segment
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Detailed placement keeps every cell outside a group's region out of it,
# and those inside in. A cluster follows cells of a group only inside its
# region, where it joins the group, and other cells only outside every
# region.

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_in_regions {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cells of each unit after global placement
# ----------------------------------------------------------------------------
# The database keeps the escape of a bus bit in a name (reader\[0\]), which
# the prefixes leave out. A point is a cell's centre and its group.

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set labels {}
foreach entry $spare_units {
  lassign [split $entry =] label prefix
  lappend labels $label
  set unit_prefix($label) "$prefix."
  set unit_size($label) 0
  set unit_points($label) {}
  set unit_flops($label) {}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set owner ""
  set longest 0
  foreach label $labels {
    set length [string length $unit_prefix($label)]
    if {$length > $longest && [string equal -length $length $unit_prefix($label) $name]} {
      set owner $label
      set longest $length
    }
  }
  if {$owner eq ""} {
    continue
  }
  incr unit_size($owner)
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend unit_flops($owner) $inst
  }
  lassign [spare_center $inst] x y
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    if {[spare_in_regions [list $x $y] $region_boxes]} {
      continue
    }
    set group ""
  } elseif {![spare_in_regions [list $x $y] [lmap box [[$group getRegion] getBoundaries] {
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]} {
    continue
  } else {
    set group [$group getName]
  }
  set row_y [expr {$core_y + ($y - $core_y) / $row_height * $row_height}]
  if {[spare_row_at row_segments $row_y $x] ne ""} {
    lappend unit_points($owner) [list $x $y $group]
  }
}

set unit_cells 0
foreach label $labels {
  if {[llength $unit_points($label)] == 0} {
    error "spare_cells: no placed cell of $label ($unit_prefix($label)*)"
  }
  incr unit_cells $unit_size($label)
}

# ----------------------------------------------------------------------------
# Clock port of each flop
# ----------------------------------------------------------------------------
# Traced back through buffers, inverters and clock gates

proc spare_clock_port {net} {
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
      return [spare_clock_port [$input getNet]]
    }
  }
  return ""
}

array set port_of_net {}
foreach label $labels {
  set clocked {}
  foreach flop $unit_flops($label) {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![info exists port_of_net($net)]} {
      set port_of_net($net) [spare_clock_port $net]
    }
    if {$port_of_net($net) ne ""} {
      lappend clocked [list {*}[spare_center $flop] $port_of_net($net)]
    }
  }
  if {[llength $clocked] == 0} {
    error "spare_cells: no flop of $label traces back to a clock port"
  }
  set unit_flops($label) $clocked
}

# ----------------------------------------------------------------------------
# Clusters per unit
# ----------------------------------------------------------------------------
# In proportion to the unit's cells, at least one each, with the rest
# given by largest remainder

set wanted [expr {round($spare_fraction * $unit_cells / double($cluster_size))}]
set given 0
set remainders {}
foreach label $labels {
  set share [expr {$wanted * $unit_size($label) / double($unit_cells)}]
  set unit_clusters($label) [expr {max(1, int(floor($share)))}]
  incr given $unit_clusters($label)
  lappend remainders [list $label [expr {$share - $unit_clusters($label)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $wanted || [lindex $item 1] <= 0} {
    break
  }
  incr unit_clusters([lindex $item 0])
  incr given
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# k-means over the unit's cell positions, seeded with slices of equal count
# along its longer side. Each centre then moves to the nearest of the
# unit's own cells that keeps min_gap from every earlier centre, so that a
# cluster stands where cells can stand and overlapping units do not stack
# their clusters.

set min_gap [expr {round(8.0 * $dbu)}]

proc spare_mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc spare_kmeans {points count} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total  [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend centres [spare_mean [lrange $sorted $first $last]]
  }

  for {set round 0} {$round < 20} {incr round} {
    set sum_x [lrepeat $count 0]
    set sum_y [lrepeat $count 0]
    set members [lrepeat $count 0]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
      lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
      lset members $best [expr {[lindex $members $best] + 1}]
    }
    set moved {}
    foreach centre $centres x $sum_x y $sum_y count_in $members {
      lappend moved [expr {$count_in ? [list [expr {$x / $count_in}] [expr {$y / $count_in}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

proc spare_snap {centre points taken min_gap} {
  lassign $centre cx cy
  set best ""
  set best_distance -1
  set fallback ""
  set fallback_distance -1
  foreach point $points {
    lassign $point x y
    set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
    if {$fallback_distance < 0 || $distance < $fallback_distance} {
      set fallback $point
      set fallback_distance $distance
    }
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach other $taken {
      lassign $other ox oy
      if {abs($x - $ox) < $min_gap && abs($y - $oy) < $min_gap} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $point
      set best_distance $distance
    }
  }
  expr {$best ne "" ? $best : $fallback}
}

# Each cluster: region, unit, point
set clusters {}
set taken {}
foreach label $labels {
  foreach centre [spare_kmeans $unit_points($label) $unit_clusters($label)] {
    set point [spare_snap $centre $unit_points($label) $taken $min_gap]
    lappend taken $point
    lappend clusters [list $label $label $point]
  }
}

# ----------------------------------------------------------------------------
# Areas without a cluster
# ----------------------------------------------------------------------------
# The level's hook may list areas (name and box in database units) that
# must each hold a cluster. An area that the units' clusters miss gets one
# of its own among the cells there of the unit that has most of them. Of
# those cells, one that also lies in the most other areas still missed is
# taken, and of these the one nearest their centre, so that a cluster
# between two SRAMs serves both.

proc spare_inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Legalization moves a cluster's cells by up to a few microns, so a point
# counts for an area only if it lies that far inside: 4 um, or a quarter of
# the area's width or height where that is less.
proc spare_inset {box} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inset_x [expr {min(4.0 * $dbu, ($x1 - $x0) / 4.0)}]
  set inset_y [expr {min(4.0 * $dbu, ($y1 - $y0) / 4.0)}]
  list [expr {$x0 + $inset_x}] [expr {$y0 + $inset_y}] [expr {$x1 - $inset_x}] [expr {$y1 - $inset_y}]
}

proc spare_covered {box taken} {
  set box [spare_inset $box]
  foreach point $taken {
    if {[spare_inside $point $box]} {
      return 1
    }
  }
  return 0
}

if {![info exists spare_areas]} {
  set spare_areas {}
}
foreach area $spare_areas {
  lassign $area area_name
  set box [lrange $area 1 4]
  if {[spare_covered $box $taken]} {
    continue
  }
  set best_label ""
  set best_points {}
  set inner [spare_inset $box]
  foreach label $labels {
    set inside {}
    foreach point $unit_points($label) {
      if {[spare_inside $point $inner]} {
        lappend inside $point
      }
    }
    if {[llength $inside] > [llength $best_points]} {
      set best_label $label
      set best_points $inside
    }
  }
  if {$best_label eq ""} {
    error "spare_cells: area $area_name holds no cell of any unit"
  }

  set missed {}
  foreach other $spare_areas {
    if {![spare_covered [lrange $other 1 4] $taken]} {
      lappend missed [lrange $other 1 4]
    }
  }
  set best_score -1
  set candidates {}
  foreach point $best_points {
    set score 0
    foreach other $missed {
      incr score [spare_inside $point $other]
    }
    if {$score > $best_score} {
      set best_score $score
      set candidates {}
    }
    if {$score == $best_score} {
      lappend candidates $point
    }
  }
  set point [spare_snap [spare_mean $candidates] $candidates $taken $min_gap]
  lappend taken $point
  lappend clusters [list $area_name $best_label $point]
}

# ----------------------------------------------------------------------------
# Clocks of a cluster's flops
# ----------------------------------------------------------------------------
# The spare flops take the clock of the unit's 32 flops nearest the
# cluster. Where a quarter or more of those run on the other clock, as in
# a write buffer, the second spare flop takes that one.

proc spare_clocks {flops point} {
  lassign $point cx cy
  set keyed [lmap flop $flops {
    lassign $flop x y port
    list [expr {abs($x - $cx) + abs($y - $cy)}] $port
  }]
  set votes [dict create]
  foreach item [lrange [lsort -integer -index 0 $keyed] 0 31] {
    dict incr votes [lindex $item 1]
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
  set first [lindex $ranked 0]
  set total [tcl::mathop::+ {*}[dict values $votes]]
  if {[llength $ranked] > 2 && [lindex $ranked 3] >= 0.25 * $total} {
    return [list $first [lindex $ranked 2]]
  }
  return [list $first $first]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# The ties stand in the middle of the middle row, and the other cells fill
# the three rows from there outward. A cluster is about 4 um wide, so no
# spare is more than about 3 um from its ties. Detailed placement legalizes
# them with the rest.

proc spare_cell {block master name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare_cells: cannot create $name"
  }
  return $inst
}

set table {}
set region_count [dict create]
set inserted 0
set flop_count 0
foreach cluster $clusters {
  lassign $cluster region unit point
  lassign $point centre_x centre_y
  set number [expr {[dict exists $region_count $region] ? [dict get $region_count $region] : 0}]
  dict set region_count $region [expr {$number + 1}]
  set stem spare_${region}_${number}

  # Three adjacent rows that reach the centre, the middle one nearest it
  set middle_y [expr {$core_y + ($centre_y - $core_y) / $row_height * $row_height}]
  set rows {}
  foreach offsets {{-1 0 1} {0 1 2} {-2 -1 0}} {
    set candidate {}
    foreach offset $offsets {
      set y [expr {$middle_y + $offset * $row_height}]
      set segment [spare_row_at row_segments $y $centre_x]
      if {$segment eq ""} {
        set candidate {}
        break
      }
      lappend candidate [list $y {*}$segment]
    }
    if {[llength $candidate] == 3} {
      set rows [list [lindex $candidate 1] [lindex $candidate 0] [lindex $candidate 2]]
      break
    }
  }
  if {[llength $rows] == 0} {
    set segment [spare_row_at row_segments $middle_y $centre_x]
    if {$segment eq ""} {
      error "spare_cells: no row reaches $stem at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) um"
    }
    set rows [list [list $middle_y {*}$segment]]
  }

  # Cells of the cluster, ties first
  set clocks [spare_clocks $unit_flops($unit) $point]
  set tie_high [spare_cell $block $tie_high_master ${stem}_tiehi_0]
  set tie_low  [spare_cell $block $tie_low_master ${stem}_tielo_0]
  set high_net [odb::dbNet_create $block ${stem}_tiehi_net]
  set low_net  [odb::dbNet_create $block ${stem}_tielo_net]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  set members [list $tie_high $tie_low]
  foreach {kind master count high} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_cell $block $master ${stem}_${kind}_${index}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect [[$block findBTerm [lindex $clocks $index]] getNet]
        } elseif {$pin in $high} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$kind eq "flop"} {
        incr flop_count
      } else {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  foreach inst [list $tie_high $tie_low] {
    $inst setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1

  # Widest cells first, each into the row that is shortest so far. The
  # ties go into the middle row, between the halves of its other cells.
  set keyed [lmap inst [lrange $members 2 end] { list [[$inst getMaster] getWidth] $inst }]
  set ordered [lmap item [lsort -integer -decreasing -index 0 $keyed] { lindex $item 1 }]
  set widths [lrepeat [llength $rows] 0]
  set row_cells [lrepeat [llength $rows] {}]
  lset widths 0 [expr {[[$tie_high getMaster] getWidth] + [[$tie_low getMaster] getWidth]}]
  foreach inst $ordered {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset row_cells $row [concat [lindex $row_cells $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set middle [lindex $row_cells 0]
  set half [expr {[llength $middle] / 2}]
  lset row_cells 0 [concat [lrange $middle 0 [expr {$half - 1}]] [list $tie_high $tie_low] [lrange $middle $half end]]

  # Each row centred on the cluster, on the sites' grid
  foreach row $rows cells $row_cells width $widths {
    lassign $row y x0 x1 orient
    set x [expr {$centre_x - $width / 2}]
    set x [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
    set x [expr {max($x0, min($x, $x1 - $width))}]
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }

  set group [lindex $point 2]
  if {$group ne ""} {
    set group [$block findGroup $group]
    foreach inst $members {
      $group addInst $inst
    }
  }

  incr inserted [llength $members]
  set area "-"
  foreach candidate $spare_areas {
    if {[spare_inside $point [lrange $candidate 1 4]]} {
      set area [lindex $candidate 0]
      break
    }
  }
  lappend table [format "%-24s %-14s %-14s %-16s %-17s %9.3f %9.3f %3d" $stem $region $unit $area \
    [join [lsort -unique $clocks] ,] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $members]]
}

# Supply pins by the grid's own rules
global_connect

# ----------------------------------------------------------------------------
# Cluster table
# ----------------------------------------------------------------------------

set table_file [file join $::env(RESULTS_DIR) spare_cells.txt]
set channel [open $table_file w]
puts $channel [format "# %-22s %-14s %-14s %-16s %-17s %9s %9s %3s" cluster region unit area clock x_um y_um cells]
puts $channel [join $table \n]
close $channel

puts [format "spare_cells: %d clusters of %d cells, %d spares (%d flops) against %d unit cells (%.2f%%), table %s" \
  [llength $clusters] $cluster_size $inserted $flop_count $unit_cells \
  [expr {100.0 * $inserted / $unit_cells}] $table_file]
