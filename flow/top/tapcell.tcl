# ============================================================================
# tapcell.tcl    Rows cut around the macros, taps and end caps
# ============================================================================

# The row cutter takes a macro's own halo, where it has one, in place of
# the halo given here, and the uneven halos of macro_place.tcl then leave
# rows, and the rails on them, touching the SRAMs' obstructions. The halos
# are set aside while the rows are cut and put back afterwards, so that
# every macro gets the rows' halo and the placer still keeps its own.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  lappend kept [list $inst [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  odb::dbBox_destroy $halo
}

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

foreach entry $kept {
  lassign $entry inst left bottom right top
  odb::dbBox_create $inst $left $bottom $right $top
}
puts "tapcell: [llength $kept] macro halos kept aside while the rows were cut"
