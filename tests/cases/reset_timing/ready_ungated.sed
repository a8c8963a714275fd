# ============================================================================
# ready_ungated.sed    Input port with prim_ready not gated by reset
# ============================================================================
s/^  assign prim_ready = ready & port_reset_n;$/  assign prim_ready = ready;/
