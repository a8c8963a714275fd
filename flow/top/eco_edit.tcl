# ============================================================================
# eco_edit.tcl    Release 1.2 done-word fields on spare cells
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl
set out $::env(ECO_RESULTS)

set sram_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
foreach lib [concat [corner_libraries SS] $sram_libs $::env(TILE_VIEW_DIR)/bin_tile_slow.lib] {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Done-word path before the edit
# ============================================================================
# Timed on the sign-off's parasitics of the start layout, in functional mode

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bin_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

proc worst_setup {pin_name} {
  set paths [find_timing_paths -to [get_pins $pin_name] -path_delay max]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  format "%.1f" [expr {1e12 * [[lindex $paths 0] slack]}]
}

set fields {}
for {set bit 18} {$bit <= 30} {incr bit} {
  lappend fields $bit
}
puts "eco: setup slack at SS before the edit, ps"
foreach bit $fields {
  puts [format "eco:   bit %2d  skid %7s  slice %7s" $bit \
    [worst_setup "u_drainer.u_stage.skid_data\\\[$bit\\\]\$_DFF_P_/D"] \
    [worst_setup "u_drainer.u_stage.slice_data\\\[$bit\\\]\$_DFF_P_/D"]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Queries
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin drives no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  format "(%.1f, %.1f)" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]
}

# Registers hold their RTL polarity, so each QN carries the complement
proc register_qn {name} {
  output_net [find_inst $name] QN
}

# The stage register's copy of offer bit N comes through buffers and hold
# cells from the issue's last OR of the beat sources. That OR's output is
# where the new term joins.
proc offer_source {bit} {
  set net [[[find_inst "u_drainer.u_stage.skid_data\[$bit\]\$_DFF_P_"] findITerm D] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: offer bit $bit has no driver at [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![string match u_drainer.u_issue.* [$inst getName]]} {
    error "eco: offer bit $bit starts at [$inst getName], outside the issue"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Pool used up
# ----------------------------------------------------------------------------
# The allocator already has allocate_left[12:1] == 0 for its second grant.
# That net is found among the loads of the left count's complements, by
# its function over all 4,096 values of those twelve bits.

proc gate_value {master values} {
  set ones 0
  foreach value $values {
    incr ones $value
  }
  set count [llength $values]
  switch -regexp -- $master {
    {^(BUF|HB)} { return [lindex $values 0] }
    {^INV}      { return [expr {1 - [lindex $values 0]}] }
    {^AND}      { return [expr {$ones == $count}] }
    {^NAND}     { return [expr {$ones != $count}] }
    {^OR}       { return [expr {$ones > 0}] }
    {^NOR}      { return [expr {$ones == 0}] }
  }
  return ""
}

# Value of a net from the values of its leaves, or "" for a cone that
# leaves them or holds another kind of gate
proc cone_value {net leaves depth} {
  if {[dict exists $leaves [$net getName]]} {
    return [dict get $leaves [$net getName]]
  }
  if {$depth == 0} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "" || [gate_value [[[$driver getInst] getMaster] getName] {0}] eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set value [cone_value [$iterm getNet] $leaves [expr {$depth - 1}]]
    if {$value eq ""} {
      return ""
    }
    lappend values $value
  }
  gate_value [[$inst getMaster] getName] $values
}

set left_complements {}
for {set bit 1} {$bit <= 12} {incr bit} {
  lappend left_complements [register_qn "u_drainer.u_lists.allocate_left\[$bit\]\$_SDFFE_PP0P_"]
}

proc left_leaves {value complements} {
  set leaves [dict create]
  set bit 1
  foreach net $complements {
    dict set leaves [$net getName] [expr {1 - (($value >> $bit) & 1)}]
    incr bit
  }
  return $leaves
}

set candidates {}
foreach net $left_complements {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set second [$output getNet]
        lappend candidates $second
        foreach next [$second getITerms] {
          if {![$next isInputSignal]} {
            continue
          }
          foreach third [[$next getInst] getITerms] {
            if {[$third isOutputSignal] && [$third getNet] ne "NULL"} {
              lappend candidates [$third getNet]
            }
          }
        }
      }
    }
  }
}
set pool_last ""
foreach net [lsort -unique $candidates] {
  set matches 1
  for {set value 0} {$value < 8192 && $matches} {incr value 2} {
    set expected [expr {($value >> 1) == 0}]
    if {[cone_value $net [left_leaves $value $left_complements] 4] ne $expected} {
      set matches 0
    }
  }
  if {$matches} {
    set pool_last $net
    break
  }
}
if {$pool_last eq ""} {
  error "eco: no net computes allocate_left\[12:1\] == 0"
}
puts "eco: allocate_left\[12:1\] == 0 is net [$pool_last getName], from [[[driver_of $pool_last] getInst] getName]"
set left0_complement [register_qn "u_drainer.u_lists.allocate_left\[0\]\$_SDFFE_PP0P_"]
set done_complement  [register_qn "u_drainer.u_issue.held_done\$_DFFE_PP_"]

# ============================================================================
# Plan
# ============================================================================
# Each field bit f joins its offer bit as
#   offer | term,  term = held_done & f = ~(held_done_n | f_n)
# from the registers' complements. The allocator's next-chunk registers
# and held_done lie on paths into the pointer SRAMs and the stage with
# little to spare, and a first try that led their outputs across the hub
# took up to 82 ps from them (run 022). So each term is formed in a
# cluster beside its register, which then sees one short load, and only
# the term crosses to the cluster beside its offer OR. held_done_n reaches
# the term clusters through a buffer beside held_done and one buffer in
# each cluster.
#
# Term gates, in the order a cluster gives them (inputs not named keep
# their ties, which leave the gate a two-input NOR):
#   nor2 0 and 1, nor3 (C low), aoi21 (A2 high), aoi22 (A2, B2 high),
#   or2 with inv 0 after it
# Join gates, in the order a cluster gives them:
#   or2, mux (AO22 as an OR, each pair tied together), nor2 0 and 1 with
#   inv 0 and 1 after them
set done_root  spare_lists_0
set term_plan {
  spare_wbuf3_0     {18 19}
  spare_sram_ptr1_0 {20 21 22 23 24 25}
  spare_sram_ptr0_0 {26 27 28 29 30}
}
set join_plan {
  spare_issue_0   {19 21 23 24}
  spare_lists_0   {18 25 27}
  spare_resets_0  {28 30 26 22}
  spare_reader1_0 {20}
  spare_wbuf1_0   {29}
}
set pool_cluster spare_wbuf3_0

# ============================================================================
# Edits
# ============================================================================

global_route -start_incremental

set touched {}
set used {}

proc spare {cluster kind index} {
  global used
  set inst [find_inst ${cluster}_${kind}_$index]
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    error "eco: [$inst getName] is used twice"
  }
  lappend used [$inst getName]
  $inst setDoNotTouch 0
  return $inst
}

# Takes a pin off its net, a tie net included, and puts it on another
proc join_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

# held_done_n, buffered beside its register and again in each term cluster
set root [spare $done_root buf 0]
set done_trunk [new_net eco_held_done_n]
join_pin $root A $done_complement
join_pin $root Y $done_trunk

# Pool used up, complement
set pool_nand [spare $pool_cluster nand2 0]
set pool_used_n [new_net eco_pool_used_up_n]
join_pin $pool_nand A $pool_last
join_pin $pool_nand B $left0_complement
join_pin $pool_nand Y $pool_used_n

# Terms
set term_of [dict create]
dict for {cluster bits} $term_plan {
  set buffer [spare $cluster buf 0]
  set done_n [new_net ${cluster}_held_done_n]
  join_pin $buffer A $done_trunk
  join_pin $buffer Y $done_n

  set gates {{nor2 0 A B} {nor2 1 A B} {nor3 0 A B} {aoi21 0 A1 B} {aoi22 0 A1 B1} {or2 0 A B}}
  foreach bit $bits gate [lrange $gates 0 [expr {[llength $bits] - 1}]] {
    if {$bit == 18} {
      set field_n $pool_used_n
    } else {
      set field_n [register_qn "u_drainer.u_lists.allocate_next\[[expr {$bit - 19}]\]\$_SDFFE_PP0P_"]
    }
    lassign $gate kind index field_pin done_pin
    set term [new_net eco_done_term_$bit]
    set inst [spare $cluster $kind $index]
    join_pin $inst $field_pin $field_n
    join_pin $inst $done_pin $done_n
    if {$kind eq "or2"} {
      set inverse [new_net eco_done_term_n_$bit]
      join_pin $inst Y $inverse
      set inst [spare $cluster inv 0]
      join_pin $inst A $inverse
    }
    join_pin $inst Y $term
    dict set term_of $bit $term
    puts [format "eco: bit %2d  term %-5s in %-17s at %s" $bit $kind $cluster [location $inst]]
  }
}

# Joins. The issue's OR keeps its output net, which now reaches the join
# alone, and the join drives the former loads.
dict for {cluster bits} $join_plan {
  set gates {{or2 0} {mux 0} {nor2 0} {nor2 1}}
  foreach bit $bits gate [lrange $gates 0 [expr {[llength $bits] - 1}]] {
    set offer [offer_source $bit]
    set source [[driver_of $offer] getInst]
    set term [dict get $term_of $bit]
    set joined [new_net eco_offer_data_$bit]
    foreach iterm [$offer getITerms] {
      if {[$iterm isInputSignal]} {
        join_pin [$iterm getInst] [[$iterm getMTerm] getName] $joined
      }
    }
    lassign $gate kind index
    set inst [spare $cluster $kind $index]
    switch $kind {
      or2 {
        join_pin $inst A $offer
        join_pin $inst B $term
      }
      mux {
        join_pin $inst A1 $term
        join_pin $inst A2 $term
        join_pin $inst B1 $offer
        join_pin $inst B2 $offer
      }
      nor2 {
        set inverse [new_net eco_offer_data_n_$bit]
        join_pin $inst A $offer
        join_pin $inst B $term
        join_pin $inst Y $inverse
        set inst [spare $cluster inv $index]
        join_pin $inst A $inverse
      }
    }
    join_pin $inst Y $joined
    puts [format "eco: bit %2d  join %-5s in %-17s at %s, offer from %s at %s" $bit $kind $cluster \
      [location $inst] [$source getName] [location $source]]
  }
}

# Used spares keep dont_touch, so that later steps leave their wiring
foreach name $used {
  [find_inst $name] setDoNotTouch 1
}

set touched [lsort -unique $touched]
set names [lmap net $touched { $net getName }]
set channel [open $out/eco_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel
set channel [open $out/eco_spares.txt w]
puts $channel [join [lsort $used] \n]
close $channel
puts "eco: [llength $used] spares used, [llength $touched] nets touched"
write_db $out/6_eco_1_edit.odb

# ============================================================================
# Global route of the touched nets
# ============================================================================

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $out/6_eco_2_grt.odb
puts "eco: edit and global route written"
