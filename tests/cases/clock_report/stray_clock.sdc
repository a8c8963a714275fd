# ============================================================================
# stray_clock.sdc    Tile constraints with a clock that reaches no sink
# ============================================================================
# Deliberate test input for the clock report. core_rst_n reaches only data
# pins, so a clock on it has no sinks.

source constraints/bin_tile.sdc

create_clock -name stray_clk -period 943.4 [get_ports core_rst_n]
