# ============================================================================
# clock_gates_lvt.tcl    Clock gates swapped to their LVT twins
# ============================================================================
# The RTL names the RVT gate. Its LVT twin has the same pins and outline.

set block [ord::get_db_block]
set db    [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9A-Za-z]+)_ASAP7_75t_(R|SL)$} $name -> size flavour]} {
    continue
  }
  set lvt [$db findMaster ${size}_ASAP7_75t_L]
  if {$lvt eq "NULL"} {
    error "clock_gates_lvt: no master ${size}_ASAP7_75t_L"
  }
  if {![$inst swapMaster $lvt]} {
    error "clock_gates_lvt: [$inst getName] does not take $size in LVT"
  }
  incr gates
}
puts "clock_gates_lvt: $gates clock gates swapped to LVT"
