# ============================================================================
# abstract.tcl    LEF and one corner's timing view of the placed tile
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

read_db $::env(TILE_RESULTS)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/bin_tile_views.sdc
source $::env(PROJECT_DIR)/flow/tile/set_rc.tcl
estimate_parasitics -placement

set out $::env(PROJECT_DIR)/build/bin_tile
write_timing_model -library_name bin_tile_$corner $out/bin_tile_$corner.lib
if {$::env(TILE_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/bin_tile.lef
}
