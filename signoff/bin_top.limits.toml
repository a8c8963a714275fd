# ============================================================================
# bin_top.limits.toml    Sign-off limits of the Heartsease-BIN top level
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic, without tiles and SRAMs, as corrected
# after its first synthesis (specification, section 2: 14,000 estimated,
# 29,917 synthesized). The sign-off allows 1.5 times the setting.
cells = 30000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# 3% per rail at 1.25 times power-virus power is 2.4% at the measured power.
# The top (bumps to tile pins and the top's cells) takes 1.8%, a tile 0.6%.
[limits]
ir_drop_pct = 1.8

# Each SRAM is taken at 5 mW (estimate, abstract model)
[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram7_128x64    = 5.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# One fabric period bounds every clock-domain crossing and both reset inputs
[timing]
max_delay_ns = 0.8333

# Core clock, 1.06 GHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture"]
period_ns      = 0.9434
uncertainty_ns = [0.008, 0.028]

# Fabric (AXI) clock, 1.2 GHz, asynchronous to the core clock
[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func", "capture"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Primitive stream from the setup unit in the notch
[[timing.port]]
name       = ["prim_*"]
modes      = ["func", "capture", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# AXI4 write master toward the L2 router across the die
[[timing.port]]
name       = ["m_axi_*"]
modes      = ["func", "capture", "shift"]
input_pct  = [0, 55]
output_pct = [0, 55]
load_ff    = 10

# Scan ports, budgeted against the 100 MHz shift clock
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "capture", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Clock ports
[[timing.port]]
name   = ["core_clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# One fully covered bin every two core cycles, normalized to a 16-cycle bin
# so that it follows the evaluator count; the bench prints both figures
[[goal]]
figure = "sustained_cycles_per_kbin"
value  = "bench_cycles_per_kbin * 16 / bench_full_bin_cycles"
max    = 2000

# The same rate in steady state, once every write buffer has filled and the
# drainer sets the pace; evaluators are fixed at 32, so a bin takes 16 cycles
[[goal]]
figure = "bench_steady_cycles_per_kbin"
max    = 2000

# First record in a write buffer, for a primitive inside one block
[[goal]]
figure = "bench_first_record_cycles"
max    = 16

# Outline fixed at RTL freeze: an L of 283.392 x 524.88 um bounding box,
# hub 70.2 um tall, long arm 214.704 um wide, channels at most 10 um
[[goal]]
figure = "die_area_um2"
max    = 148747
