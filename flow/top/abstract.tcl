# ============================================================================
# abstract.tcl    LEF and one corner's timing view of bin_top
# ============================================================================
# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output. The tiles enter by their own
# view of the same corner, and the SRAMs by their typical view.

source $::env(PROJECT_DIR)/flow/tile/libraries.tcl

set corner $::env(TOP_CORNER)
set tags   {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  error "abstract.tcl: no corner $corner"
}
set sram_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
foreach lib [concat [corner_libraries [dict get $tags $corner]] $sram_libs \
               $::env(TILE_VIEW_DIR)/bin_tile_$corner.lib] {
  read_liberty $lib
}

# The sign-off's extraction of the top's wires, as for the tile's views
set out $::env(TOP_VIEW_DIR)
read_db $::env(TOP_RESULTS)/6_final.odb
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bin_top_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name bin_top_$corner $out/bin_top_$corner.lib
# The writer covers the whole bounding box, notch included, where the
# primitive setup unit must stand. Its obstructions are cut back to the L.
if {$::env(TOP_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/bin_top_box.lef
  set config [open $::env(PROJECT_DIR)/flow/top/config.mk]
  regexp -line {^export DIE_AREA\s*=\s*(.*)$} [read $config] -> die_area
  close $config
  exec python3 $::env(PROJECT_DIR)/scripts/lef_outline.py --die $die_area \
    $out/bin_top_box.lef $out/bin_top.lef >@ stdout
}
