# ============================================================================
# scan_swap.tcl    Flip-flops to ASAP7 scan flip-flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set enable_port $::env(SCAN_ENABLE_PORT)
}
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
  error "scan_swap: no port $enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_bterm connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN under the same name (DFFLQNxN becomes SDFLxN). Both
# store the complement of D and show it on QN, so with SE low the logic is
# unchanged. SI stays open until the chains are stitched. Flops with set or
# clear, and DFFHQx4, have no scan twin and stop the run.

set swapped 0
set refused {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9])(_ASAP7_.*)$} $master_name -> edge size suffix]} {
    set scan_name SDF${edge}${size}${suffix}
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    if {![string match SDF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  } else {
    continue
  }

  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name for [$inst getName]"
  }

  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set orient      [$inst getOrient]
  set location    [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if {[llength $refused]} {
  error "scan_swap: [llength $refused] registers without a scan twin, such as [lindex $refused 0]"
}
puts "scan_swap: $swapped flops swapped to scan flops, SE on $enable_port"
