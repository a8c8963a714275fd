# ============================================================================
# bin_tile_mixed.toml    Tile power on the mixed run
# ============================================================================

include = ["signoff/power_workloads/bin_tile_common.toml"]

# The whole run, since its passes and configuration packets interleave
[power]
workload = "test=mixed"
