# ============================================================================
# regions.tcl    Evaluator array area of the tile
# ============================================================================

# The evaluator array takes the middle of the core, a little north of
# centre, so that the input, setup and record logic keep the band along the
# south pins. The box is sized from the evaluators' own cell area at the
# density of the rest of the tile, since a tighter box crowds the routes
# that cross its north and south edges. It is returned in um.
proc evaluator_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set left   [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_evaluators.* [$inst getName]]} {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  set density      0.62
  set aspect       1.15
  set centre_x     [expr {$left + 0.50 * $width}]
  set centre_y     [expr {$bottom + 0.55 * $height}]
  set box_height   [expr {sqrt($cell_area / $density / $aspect)}]
  set box_width    [expr {$aspect * $box_height}]
  list \
    [expr {$centre_x - $box_width / 2}] [expr {$centre_y - $box_height / 2}] \
    [expr {$centre_x + $box_width / 2}] [expr {$centre_y + $box_height / 2}]
}
