# ============================================================================
# bin_tile.limits.toml    Sign-off limits of the rasterizer tile
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned size at 32 evaluators; the sign-off allows 1.5 times the setting
cells = 25000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The tile's share of the 2.4% (3% at 1.25 times power-virus power)
[limits]
ir_drop_pct = 0.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M7 and above belong to the top
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Core clock, 1.06 GHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture"]
period_ns      = 0.9434
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze: 104.009 um square, from 58% starting
# utilization of the post-scan-swap cell area
[[goal]]
figure = "die_area_um2"
max    = 10818
