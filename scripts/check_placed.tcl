# ============================================================================
# check_placed.tcl    Constraints, macros and supplies of a placed level
# ============================================================================

source [file join [file dirname [info script]] .. flow tile libraries.tcl]

set failures {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "check_placed: FAIL $text"
}

# Inputs: CHECK_DB and CHECK_SDC, with CHECK_LIBS for macro views and
# CHECK_LEGAL=1 once every cell must be legal
foreach name {CHECK_DB CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_placed: FAIL $name is not set or names no file"
    exit 1
  }
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]

foreach lib [corner_libraries SS] {
  read_liberty $lib
}
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================
# Every warning of the timer while it reads the file counts: an object that
# is not found, a list that is empty, a command that is left without effect.

utl::redirectStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_text [utl::redirectStringEnd]
if {$read_error} {
  fail "the constraints stop with an error: $message"
}
foreach line [split $sdc_text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraint: [string trim $line]"
  }
}

# ============================================================================
# Unconstrained endpoints and unclocked registers
# ============================================================================
# The timer lists the first stage of a reset synchronizer as unconstrained,
# because its D pin has no clocked path, although a set_max_delay from the
# reset port bounds it. An endpoint passes only if the timer finds a path to
# it with a finite required time.

proc bounded {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $pin_name]
  }
  if {[llength $pins] != 1} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [utl::redirectStringEnd]

set sections {}
set heading ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    dict set sections $heading {}
  } elseif {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
    puts "check_placed: note, the timer says $line"
  } elseif {[string trim $line] ne "" && $heading ne ""} {
    dict lappend sections $heading [string trim $line]
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the constraint check: [string trim $line]"
  }
}

dict for {heading items} $sections {
  if {![regexp {unconstrained endpoints} $heading]} {
    fail $heading
    foreach item $items {
      puts "check_placed:   $item"
    }
    continue
  }
  set loose {}
  foreach item $items {
    if {[bounded $item]} {
      puts "check_placed:   $item is bounded by a path delay"
    } else {
      lappend loose $item
      puts "check_placed:   $item"
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] endpoints are unconstrained"
  }
}
# ============================================================================
# Macros
# ============================================================================

set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set two [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
        [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "check_placed:   [$inst getName]/[[$iterm getMTerm] getName] on no $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not connected"
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  if {![$net isSpecial] || [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no pin"
  }
}

# ============================================================================
# Legal placement of every cell
# ============================================================================

if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_placed: FAIL, [llength $failures] problems in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "check_placed: PASS, [llength $macros] macros, constraints and supplies in [file tail $::env(CHECK_DB)]"
exit 0
