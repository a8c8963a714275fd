# ============================================================================
# bin_tile_views.sdc    Tile constraints for writing timing models
# ============================================================================

# Functional clocks, scan_en free and no driver on core_clk, so that the
# models keep every arc and no buffer delay of the tile's own SDC
set sdc_mode views
source [file join [file dirname [info script]] bin_tile.sdc]
