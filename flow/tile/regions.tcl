# ============================================================================
# regions.tcl    Evaluator array area of the tile
# ============================================================================

# The evaluator array takes the middle of the core, a little north of
# centre, so that the input, setup and record logic keep the band along the
# south pins. The box is given as shares of the core and returned in um.
proc evaluator_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set left   [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  list \
    [expr {$left + 0.27 * $width}] [expr {$bottom + 0.35 * $height}] \
    [expr {$left + 0.73 * $width}] [expr {$bottom + 0.75 * $height}]
}
