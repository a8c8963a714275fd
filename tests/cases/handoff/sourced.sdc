# ============================================================================
# sourced.sdc    Tile constraints that lean on the sign-off helper
# ============================================================================
# Deliberate test input for the hand-off check. The port delays come from
# the sign-off's helper and the mode from the environment, so the file
# does not stand alone.

set_units -time ps -capacitance fF
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.60 * $::env(SHIFT_PERIOD)}] [all_inputs -no_clocks]
