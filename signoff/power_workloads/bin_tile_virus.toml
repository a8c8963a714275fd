# ============================================================================
# bin_tile_virus.toml    Tile power on the virus, as signed off
# ============================================================================

include = ["signoff/power_workloads/bin_tile_common.toml"]

# The tile's own sign-off workload and window, to check these settings
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
