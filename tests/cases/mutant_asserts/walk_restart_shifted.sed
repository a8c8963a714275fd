# ============================================================================
# walk_restart_shifted.sed    Walk restarts its rows one column late
# ============================================================================
s/^    restart_x <= first_x;$/    restart_x <= first_x + 5'd1;/
