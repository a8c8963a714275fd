# ============================================================================
# bin_tile.toml    Sign-off configuration of the rasterizer tile
# ============================================================================

include = ["signoff/bin_tile.limits.toml", "signoff/bin_tile.sources.toml"]
design  = "designs/bin_tile.json"

[files]
synth = "build/bin_tile/synth.v"
def   = "build/bin_tile/final.def"
gds   = "build/bin_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves every mode and reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/bin_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bin_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bin_tile.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered inside the tile, and the top's wires and pipeline
# stages take 60% of the period outside it
[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# SRAMs of the top, which the bench simulates around the tile
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top's bench runs the tile where it stands; power is taken over the
# window in which every tile evaluates and encodes at full rate. The drop
# is fed only where the top's M7 straps cross the tile's M6 pins
# (signoff/bin_tile.sources.toml).
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# Release 1.3 power goals, the project's own, against release 1.2's tile in
# the same window (run 024): 8.817 mW less 10%, and 0.1222 mW of leakage
# less 25%
[[goal]]
figure = "power_mw"
max    = 7.935

[[goal]]
figure = "leakage_power_mw"
max    = 0.0917

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
# The feed points are committed so that every run, the early ones included,
# reads them, and must equal those worked out from the layouts just built
[[rebuilt]]
committed = "signoff/bin_tile.sources.toml"
built     = "build/bin_tile/tile_sources.toml"
