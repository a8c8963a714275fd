# ============================================================================
# port_budget.sed    One port budget changed after the manifest
# ============================================================================
# Deliberate test input for the hand-off check. prim_data[0] gets 10 ps
# more input delay than sign-off gave it.
/-max -add_delay .*\[get_ports {prim_data\[0\]}\]/s/^set_input_delay 377\.360000 /set_input_delay 387.360000 /
