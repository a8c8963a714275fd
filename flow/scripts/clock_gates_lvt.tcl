# ============================================================================
# clock_gates_lvt.tcl    Instantiated kit cells swapped to LVT
# ============================================================================
# The RTL names RVT cells of the kit (clock gates and the test-mode
# selects), whose models the simulators have. Each LVT twin has the same
# pins and outline. The selects are kept from repair, which would merge them
# into the logic around them.

set block [ord::get_db_block]
set db    [ord::get_db]
set gates   0
set selects 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(R|SL)$} $name -> size flavour]
      && ![regexp {^((?:INV|AO22)x[0-9A-Za-z]+)_ASAP7_75t_(R)$} $name -> size flavour]} {
    continue
  }
  set lvt [$db findMaster ${size}_ASAP7_75t_L]
  if {$lvt eq "NULL"} {
    error "clock_gates_lvt: no master ${size}_ASAP7_75t_L"
  }
  if {![$inst swapMaster $lvt]} {
    error "clock_gates_lvt: [$inst getName] does not take $size in LVT"
  }
  if {[string match ICG* $size]} {
    incr gates
  } else {
    $inst setDoNotTouch 1
    incr selects
  }
}
puts "clock_gates_lvt: $gates clock gates and $selects test-mode select cells swapped to LVT"
