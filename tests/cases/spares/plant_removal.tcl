# ============================================================================
# plant_removal.tcl    Routed tile with spares removed and unclocked
# ============================================================================
# Deliberate test input for the spare check. The packer's only cluster goes
# whole, one XOR goes from the second setup cluster, and a spare flop of
# the mask's cluster loses its clock. The database refuses to change a
# dont_touch cell or net, so each is released first and the nets held
# again after.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_packer_0_* $name] || $name eq "spare_setup_1_xor_0"} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 1
    }
    incr removed
  }
}

set flop [$block findInst spare_mask_0_flop_1]
if {$removed != 23 || $flop eq "NULL"} {
  error "plant_removal: removed $removed spares, expected 23, and found flop $flop"
}
[$flop findITerm CLK] disconnect
puts "plant_removal: $removed spares removed, spare_mask_0_flop_1 unclocked"

write_db $::env(FAULT_OUT)
