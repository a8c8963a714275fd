# ============================================================================
# bin_tile_sustained.toml    Tile power on the sustained run
# ============================================================================

include = ["signoff/power_workloads/bin_tile_common.toml"]

# Raw bins of the second pass, while lanes 0 and 1 take one dense primitive
# a bin at full rate. The window is as long as the virus window.
[power]
workload = "test=sustained"
from_ns  = 2400.0
to_ns    = 2696.4
