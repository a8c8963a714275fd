# ============================================================================
# vt_recovery.tcl    Leakage recovery by Vt swaps on a routed level
# ============================================================================

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {VT_DB VT_SPEF_DIR VT_SDC VT_OUT VT_LIBERTY_DIR} {
  if {[setting $name ""] eq ""} {
    error "vt: $name is not set"
  }
}
set out   $::env(VT_OUT)
set modes [setting VT_MODES func]
file mkdir $out
set started [clock seconds]

# Guards of the search and goals of the result, in ps
set setup_guard [setting VT_SETUP_GUARD 25]
set hold_guard  [setting VT_HOLD_GUARD 12]
set setup_goal  [setting VT_SETUP_GOAL 20]
set hold_goal   [setting VT_HOLD_GOAL 10]

proc say {text} {
  puts "vt: $text"
  puts $::summary $text
  flush $::summary
}
set summary [open $out/vt_recovery.txt w]

# ============================================================================
# Libraries, database and parasitics
# ============================================================================
# The sequential views are run-time copies without the clock gates'
# condition on their CLK to GCLK arc, as the sign-off reads them. With it, a
# gate whose enable or test input is held high passes no rising edge, and
# its registers go untimed.

proc timing_libraries {tag} {
  set libraries {}
  foreach library [corner_libraries $tag] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $::env(VT_LIBERTY_DIR)/[file tail $library]
    }
    if {![file exists $library]} {
      error "vt: no Liberty file $library"
    }
    lappend libraries $library
  }
  concat $libraries [setting VT_${tag}_MACROS ""]
}

suppress_message STA 1212
set slow_libraries [timing_libraries SS]
set fast_libraries [timing_libraries FF]
foreach library [concat $slow_libraries $fast_libraries] {
  read_liberty $library
}
read_db $::env(VT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

read_spef -name SS $::env(VT_SPEF_DIR)/SS.spef
read_spef -name FF $::env(VT_SPEF_DIR)/FF.spef

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# A slow and a fast scene for each mode. The SDC takes its mode from
# SIGNOFF_MODE and counts the port delays from the tree's mean arrival.

set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef SS
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef FF
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(VT_SDC)
  set_propagated_clock [all_clocks]
}
set scenes [lmap scene [sta::scenes] { $scene name }]

# ============================================================================
# Figures
# ============================================================================

proc worst_ps {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc flavour {master_name} {
  if {[regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc physical {base} {
  regexp {^(TAPCELL|FILLER|DECAP)} $base
}

# Leakage of the standard cells at the first mode's slow scene, in uW;
# macros are left out
proc own_leakage_uw {} {
  set scene [sta::find_scene [lindex $::scenes 0]]
  set total 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set power [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
    set total [expr {$total + [lindex $power 2]}]
  }
  expr {1e6 * $total}
}

proc flavour_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$::block getInsts] {
    set parts [flavour [[$inst getMaster] getName]]
    if {$parts eq "" || [physical [lindex $parts 0]]} {
      continue
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} [lindex $parts 1]]
  }
  return $counts
}

# Endpoints under a guard
proc misses {side scene guard_ps} {
  llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $guard_ps \
    -group_path_count 1000000 -endpoint_path_count 1]
}

proc report_figures {label} {
  say "$label"
  say [format "  %-16s %12.3f uW at %s" leakage [own_leakage_uw] [lindex $::scenes 0]]
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {name count} $counts {
    say [format "  %-16s %8d cells  %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
  }
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      say [format "  %-16s setup %8.1f ps  hold %8.1f ps  ends under the guards %3d and %3d" $scene \
        [worst_ps $scene max] [worst_ps $scene min] \
        [misses max $scene $::setup_guard] [misses min $scene $::hold_guard]]
    }
  }
}

say "[$block getName]: guards setup $setup_guard ps, hold $hold_guard ps; goals setup $setup_goal ps, hold $hold_goal ps"
say "modes $modes, parasitics from $::env(VT_SPEF_DIR)"
report_figures "before"

set start_worst [dict create]
foreach scene $scenes {
  dict set start_worst $scene max [worst_ps $scene max]
  dict set start_worst $scene min [worst_ps $scene min]
}
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [$inst getMaster]
}

# ============================================================================
# Candidates
# ============================================================================
# Data cells of the kit's three flavours. The clock network keeps its
# flavour: buffers, inverters and gates of the tree, and every cell with a
# pin on a clock net, flops included. Spare, fill, tap and decap cells and
# cells under dont_touch are left as they are.

set next_flavour {SL L L R}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return 1
    }
  }
  return 0
}

proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
}

proc same_footprint {from to} {
  expr {[$from getWidth] == [$to getWidth] && [$from getHeight] == [$to getHeight]
    && [[$from getSite] getName] eq [[$to getSite] getName]
    && [signal_pins $from] eq [signal_pins $to]}
}

# The next flavour of a master, or "" where it has none that fits. The kit's
# fast RVT views of XOR, XNOR and HA cells hold a non-unate arc that their
# slow views lack. A session with both corners drops that arc, while the
# sign-off, one corner at a time, keeps it, so such targets are refused.
proc target_of {master_name} {
  global target_cache next_flavour db
  if {[info exists target_cache($master_name)]} {
    return $target_cache($master_name)
  }
  set target ""
  lassign [flavour $master_name] base vt
  if {[dict exists $next_flavour $vt]} {
    set name ${base}_ASAP7_75t_[dict get $next_flavour $vt]
    set master [$db findMaster $name]
    set views [get_lib_cells -quiet */$name]
    if {$master ne "NULL" && [llength $views] == 2
        && [same_footprint [$db findMaster $master_name] $master]
        && [llength [[lindex $views 0] timing_arc_sets]] == [llength [[lindex $views 1] timing_arc_sets]]} {
      set target $name
    }
  }
  set target_cache($master_name) $target
}

proc is_candidate {inst} {
  set parts [flavour [[$inst getMaster] getName]]
  expr {$parts ne "" && ![physical [lindex $parts 0]] && ![string match spare_* [$inst getName]]
    && ![$inst isDoNotTouch] && ![on_clock $inst]}
}

# ----------------------------------------------------------------------------
# Leakage of each master
# ----------------------------------------------------------------------------
# From the equivalent-cell report of the slow libraries, in W

proc learn_leakage {master_name} {
  global leakage
  if {[info exists leakage($master_name)]} {
    return
  }
  with_output_to_variable text [list report_equiv_cells -all [lindex [get_lib_cells */$master_name] 0]]
  foreach line [split $text \n] {
    if {[regexp {^(\S+_ASAP7_75t_\S+)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+e[-+][0-9]+)\s} $line -> name watts]} {
      if {![info exists leakage($name)]} {
        set leakage($name) $watts
      }
    }
  }
  if {![info exists leakage($master_name)]} {
    error "vt: no leakage found for $master_name"
  }
}

# ----------------------------------------------------------------------------
# Slack of what a swap affects
# ----------------------------------------------------------------------------
# A swap changes the cell's own delay and, by its input capacitance, that of
# the cells driving it, so the paths through the cell's output and through
# those drivers are watched, worst over all scenes. The timer also merges
# slews at each gate, so a slower side input can slow a path that passes
# neither. Those changes are small and die out within a few gates, so every
# endpoint close to its guard is watched as well.

proc watch_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [sta::db_to_sta_pin $driver]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          lappend pins [sta::find_pin [$port getName]]
        }
      }
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  lmap pin $pins { list [$pin slack max] [$pin slack min] }
}

# Endpoints within 10 ps of the setup guard or 1 ps of the hold guard
proc close_endpoints {} {
  set ends {}
  foreach {side guard} [list max [expr {$::setup_guard + 10}] min [expr {$::hold_guard + 1}]] {
    foreach end [find_timing_paths -path_delay $side -slack_max $guard -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [get_property $end endpoint]
    }
  }
  lsort -unique $ends
}

# "" if every watched pin stays above its guard, or no worse than it was
# where it already lay below the guard; else the side that broke
proc guard_broken {before after} {
  foreach old $before new $after {
    lassign $old old_setup old_hold
    lassign $new new_setup new_hold
    if {$new_setup < $::setup_guard_s && $new_setup < $old_setup} {
      return setup
    }
    if {$new_hold < $::hold_guard_s && $new_hold < $old_hold} {
      return hold
    }
  }
  return ""
}
set setup_guard_s [expr {1e-12 * $setup_guard}]
set hold_guard_s  [expr {1e-12 * $hold_guard}]

proc arrival_ps {pin} {
  set arrival [get_property $pin arrival_max]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Stage delay on the worst path through the cell, in ps
proc stage_delay_ps {inst} {
  set latest_in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set arrival [arrival_ps [sta::db_to_sta_pin $iterm]]
    if {$arrival eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out [expr {$out eq "" ? $arrival : max($out, $arrival)}]
    } elseif {$latest_in eq "" || $arrival > $latest_in} {
      set latest_in $arrival
    }
  }
  if {$out eq "" || $latest_in eq ""} {
    return 1.0
  }
  expr {max(1.0, $out - $latest_in)}
}

# Candidates of one pass as {priority instance target margin}, highest
# priority first. The priority is the leakage saved per ps of stage delay,
# which the swap lengthens by a similar share in every cell. The margin is
# the setup slack of the watched pins over the guard, in ps. A cell whose
# own output already lies under the setup guard is left out, since its
# swap can only make that path worse.
proc ranked_candidates {insts} {
  global leakage
  set ranked {}
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    set target [target_of $master_name]
    if {$target eq ""} {
      continue
    }
    learn_leakage $master_name
    set saving [expr {$leakage($master_name) - $leakage($target)}]
    if {$saving <= 0} {
      continue
    }
    set margin 1e6
    foreach pin [watch_pins $inst] {
      set margin [expr {min($margin, 1e12 * [$pin slack max] - $::setup_guard)}]
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && 1e12 * [[sta::db_to_sta_pin $output] slack max] < $::setup_guard} {
      incr ::under_guard
      continue
    }
    lappend ranked [list [expr {$saving / [stage_delay_ps $inst]}] $inst $target $margin]
  }
  lsort -real -decreasing -index 0 $ranked
}

# ============================================================================
# Swaps
# ============================================================================
# Best first, with incremental timing, in bands of setup margin, each
# ranked afresh from what the bands before it left: cells with 200 ps and
# more over the guard go in groups of 400, with 100 ps in groups of 100,
# with 50 ps in groups of 10, and the rest one at a time. A group is
# kept if guard_broken finds nothing on its cells' watched pins and on the
# endpoints close to their guards; otherwise it is undone, and its cells
# are tried one at a time. A second pass takes the cells that moved up one
# flavour a step further. A list given in VT_SWAPS (instance, from, to, as
# swaps.txt) is applied instead, unchecked, and the final check judges it.

set kept    {}
set refused [dict create setup 0 hold 0]
set tried   0
set under_guard 0
set bands   {200 400 100 100 50 10 -1e9 1}

proc swap {inst master_name} {
  replace_cell [sta::db_inst_to_sta $inst] $master_name
}

# Tries a group of {instance target}; returns the instances kept. The
# watched pins are read first, because they need only the timing near the
# group, while the endpoints need it all the way down.
proc try_group {group} {
  global kept refused close_ends
  set pins {}
  foreach entry $group {
    lappend pins {*}[watch_pins [lindex $entry 0]]
  }
  set before [pin_slacks $pins]
  set ends_before [pin_slacks $close_ends]
  set undo {}
  foreach entry $group {
    lassign $entry inst target
    lappend undo [list $inst [[$inst getMaster] getName] $target]
    swap $inst $target
  }
  set broken [guard_broken $before [pin_slacks $pins]]
  if {$broken eq ""} {
    set broken [guard_broken $ends_before [pin_slacks $close_ends]]
  }
  if {$broken eq ""} {
    lappend kept {*}$undo
    return [lmap entry $group { lindex $entry 0 }]
  }
  foreach entry [lreverse $undo] {
    swap [lindex $entry 0] [lindex $entry 1]
  }
  if {[llength $group] == 1} {
    dict incr refused $broken
    return {}
  }
  set moved {}
  foreach entry $group {
    lappend moved {*}[try_group [list $entry]]
  }
  return $moved
}

set replay [setting VT_SWAPS ""]
if {$replay ne ""} {
  set channel [open $replay]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "vt: $replay:$number: expected instance, from and to"
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
      error "vt: $replay:$number: $name is not a $from, or there is no $to"
    }
    swap $inst $to
    lappend kept [list $inst $from $to]
  }
  close $channel
  say "replayed [llength $kept] swaps from $replay"
} else {
  set insts [lmap inst [$block getInsts] { if {![is_candidate $inst]} continue; set inst }]
  say "[llength $insts] candidates"

  foreach pass {1 2} {
    set pass_start [clock seconds]
    set moved {}
    foreach {margin size} $bands {
      set band {}
      set rest {}
      foreach entry [ranked_candidates $insts] {
        lassign $entry priority inst target over
        if {$over >= $margin} {
          lappend band [list $inst $target]
        } else {
          lappend rest $inst
        }
      }
      set insts $rest
      incr tried [llength $band]
      set band_start [clock seconds]
      for {set first 0} {$first < [llength $band]} {incr first $size} {
        if {$size > 1 || $first % 500 == 0} {
          set close_ends [close_endpoints]
        }
        lappend moved {*}[try_group [lrange $band $first [expr {$first + $size - 1}]]]
      }
      say [format "pass %d, margin from %g ps: %d cells in %d s" $pass $margin [llength $band] \
        [expr {[clock seconds] - $band_start}]]
    }
    say [format "pass %d: %d swaps kept in %d s" $pass [llength $moved] [expr {[clock seconds] - $pass_start}]]
    set insts $moved
  }
  say "$tried tried, [llength $kept] kept, [dict get $refused setup] refused by setup, [dict get $refused hold] by hold,\
    $under_guard left out with their output under the setup guard"
}

report_figures "after"

set channel [open $out/swaps.txt w]
foreach swapped $kept {
  lassign $swapped inst from to
  puts $channel "[$inst getName] $from $to"
}
close $channel

# ============================================================================
# Final check
# ============================================================================
# Every changed cell keeps its footprint and was a candidate. Each scene
# keeps its worst slack at the guard, or where it started below the guard,
# no worse than it started (within 0.05 ps), and never under the goal.

set failures 0

proc fail {text} {
  global failures
  incr failures
  say "FAIL $text"
}

set changed 0
foreach inst [$block getInsts] {
  set old [dict get $start_master [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  incr changed
  if {![same_footprint $old $new]} {
    fail "[$inst getName] changed footprint from [$old getName] to [$new getName]"
  }
  if {[on_clock $inst] || [physical [lindex [flavour [$old getName]] 0]] || [string match spare_* [$inst getName]]} {
    fail "[$inst getName] is no candidate and went from [$old getName] to [$new getName]"
  }
}

foreach scene $scenes {
  foreach {side guard goal name} [list max $setup_guard $setup_goal setup min $hold_guard $hold_goal hold] {
    set start [dict get $start_worst $scene $side]
    set limit [expr {max($goal, min($guard, $start))}]
    set worst [worst_ps $scene $side]
    if {$worst < $limit - 0.05} {
      fail [format "%s at %s is %.1f ps, below %.1f ps (started at %.1f)" $name $scene $worst $limit $start]
    }
  }
}

if {$failures} {
  say "final check: FAIL, $failures faults; nothing written"
  close $summary
  exit 1
}
say "final check: PASS, $changed cells swapped, every one of the same footprint"

# ============================================================================
# Results
# ============================================================================

# The DEF leaves out routing obstructions, as the flow's final report does
write_db $out/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
set physical_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[signal_pins $master] eq ""} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/final.v
say "written final.odb, final.def, final.v and swaps.txt in [expr {[clock seconds] - $started}] s"

# ============================================================================
# Correlation with the layout tool's own extraction
# ============================================================================
# The same database is extracted as the flow's final report does, and the
# first mode is timed on it beside the sign-off's parasitics.

if {![setting VT_CORRELATION 1]} {
  close $summary
  exit 0
}

source [setting VT_SET_RC $::env(PROJECT_DIR)/flow/tile/set_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/own.spef
read_spef -name OWN $out/own.spef

set mode [lindex $modes 0]
set_mode $mode
define_scene own_slow -mode $mode -liberty $slow_libraries -spef OWN
define_scene own_fast -mode $mode -liberty $fast_libraries -spef OWN

set channel [open $out/correlation.txt w]
puts $channel "Mode $mode, final database; own: the layout tool's extraction, sign-off: the sign-off's SPEF"
puts $channel ""
puts $channel [format "%-28s %12s %12s %12s" "Worst slack (ps)" sign-off own own-signoff]
foreach {label scene own side} [list "setup, slow" ${mode}_slow own_slow max "hold, slow" ${mode}_slow own_slow min \
    "setup, fast" ${mode}_fast own_fast max "hold, fast" ${mode}_fast own_fast min] {
  set signoff_ps [worst_ps $scene $side]
  set own_ps [worst_ps $own $side]
  puts $channel [format "%-28s %12.1f %12.1f %12.1f" $label $signoff_ps $own_ps [expr {$own_ps - $signoff_ps}]]
}

# The worst endpoints by the own extraction, with the sign-off's slack
proc compare_ends {channel side count} {
  set mode [lindex $::modes 0]
  set corner [dict get {max slow min fast} $side]
  set ends [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -scenes own_$corner \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    list [expr {1e12 * [$end slack]}] [get_property $end endpoint]
  }]]
  puts $channel ""
  puts $channel "[llength [lrange $ends 0 $count-1]] worst [dict get {max setup min hold} $side] endpoints at the $corner corner by the own extraction, ps"
  puts $channel [format "%-64s %10s %10s %10s" Endpoint sign-off own own-signoff]
  foreach end [lrange $ends 0 $count-1] {
    lassign $end own_ps pin
    set path [find_timing_paths -path_delay $side -scenes ${mode}_$corner -to $pin -group_path_count 1]
    set signoff_ps [expr {1e12 * [[lindex $path 0] slack]}]
    puts $channel [format "%-64s %10.1f %10.1f %10.1f" [get_full_name $pin] $signoff_ps $own_ps [expr {$own_ps - $signoff_ps}]]
  }
}
compare_ends $channel min 20
compare_ends $channel max 10
close $channel
say "correlation written in [expr {[clock seconds] - $started}] s"
close $summary
