# ============================================================================
# bin_tile_mixed.toml    Tile power on the mixed run
# ============================================================================

include = ["signoff/power_workloads/bin_tile_common.toml"]

# The whole run, since its passes and configuration packets interleave
[power]
workload = "test=mixed"

# Release 1.3 goal, the project's own: release 1.2's 4.812 mW over the same
# run (run 024) less 20%
[[goal]]
figure = "power_mw"
max    = 3.849
