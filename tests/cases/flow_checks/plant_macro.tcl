# ============================================================================
# plant_macro.tcl    Placed tile with a macro across its edge
# ============================================================================
# Deliberate test input for the placed-design check: an SRAM that is only
# PLACED, not fixed, and reaches past the east edge of the die.

read_db $::env(FAULT_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_128x64]
set macro  [odb::dbInst_create $block $master planted_sram]
$macro setLocation [expr {[[$block getDieArea] xMax] - 5000}] 20000
$macro setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
