# ============================================================================
# tile_budget.sed    Stand-alone tile SDC with one port budget changed
# ============================================================================
# Deliberate test input for the port slack comparison. The first input
# that gets the 60% budget (566.04 ps) gets 10 ps more.
0,/^set_input_delay 566\.040000 /s/^set_input_delay 566\.040000 /set_input_delay 576.040000 /
