# ============================================================================
# plant_supply.tcl    Placed tile with one supply pin cut
# ============================================================================
# Deliberate test input for the placed-design check.

read_db $::env(FAULT_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_packer.* [$inst getName]]} {
    [$inst findITerm VDD] disconnect
    puts "plant_supply: VDD of [$inst getName] cut"
    break
  }
}

write_db $::env(FAULT_OUT)
