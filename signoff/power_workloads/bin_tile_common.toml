# ============================================================================
# bin_tile_common.toml    Tile sign-off settings shared by workload runs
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
# Scan and SRAMs
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement, so the RTL ties scan_out low"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
