# ============================================================================
# abstract.tcl    LEF and one corner's timing view of the routed tile
# ============================================================================
# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl

set corner $::env(TILE_CORNER)
set tags   {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  error "abstract.tcl: no corner $corner"
}
foreach lib [corner_libraries [dict get $tags $corner]] {
  read_liberty $lib
}

# The sign-off's extraction, not the layout tool's, so that the top and
# flat timing read the same tile. The layout tool's read the input hold
# constraints up to 6 ps short.
set out $::env(TILE_BUILD_DIR)
read_db $::env(TILE_RESULTS)/6_final.odb
read_spef $::env(TILE_SPEF)

# The views SDC leaves core_clk undriven, so no buffer delay enters the
# arcs. Port delays follow the tree, as in the flow.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bin_tile_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name bin_tile_$corner $out/bin_tile_$corner.lib
if {$::env(TILE_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/bin_tile.lef
}
