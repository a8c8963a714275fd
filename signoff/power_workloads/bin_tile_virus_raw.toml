# ============================================================================
# bin_tile_virus_raw.toml    Tile power on the eight-raw-row virus
# ============================================================================

include = ["signoff/power_workloads/bin_tile_common.toml"]

# The window rule of the virus, over the slivers with four raw rows a half
[power]
workload = "+test=virus_raw"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
