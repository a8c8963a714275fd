# ============================================================================
# plant_early_register.tcl    Tile with one port register on the clock root
# ============================================================================
# Deliberate test input for the clock report. The register's clock pin is
# moved from its leaf net to the root buffer's output, so it is clocked
# well ahead of the mean arrival.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set root_net [[$block findBTerm core_clk] getNet]
set trunk_net ""
foreach iterm [$root_net getITerms] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set trunk_net [$pin getNet]
    }
  }
}
if {$trunk_net eq ""} {
  error "plant_early_register: core_clk drives no buffer"
}

foreach inst [$block getInsts] {
  if {[string match u_input.input_data* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $trunk_net
    puts "plant_early_register: [$inst getName] clocked from [$trunk_net getName]"
    break
  }
}

write_db $::env(FAULT_OUT)
