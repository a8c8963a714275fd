# ============================================================================
# tile_unconstrained.sdc    Tile constraints with planted gaps
# ============================================================================
# Deliberate test input for the placed-design check: bc_credit and the scan
# outputs get no output delay, and one exception names a missing port.

create_clock -name core_clk -period 943.4 [get_ports core_clk]
set_input_delay 566.0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 566.0 -clock core_clk [get_ports {rec_valid rec_last rec_data*}]
set_false_path -from [get_ports no_such_port]
