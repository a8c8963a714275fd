# ============================================================================
# pdn.tcl    Tile power grid, M1 to M6
# ============================================================================
# M1 and M2 rails follow the rows, M5 straps run north and south, and M6
# straps run east and west and form the pins that the top's M7 straps land
# on. The band of the evaluator array gets an interleaved second set of M6
# straps.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# ----------------------------------------------------------------------------
# Evaluator band
# ----------------------------------------------------------------------------
# The band spans the height of the evaluator region. Its extra straps sit
# halfway between the regular ones, so the pitch there is halved.

source $::env(TILE_FLOW_DIR)/regions.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign [evaluator_area] band_left band_bottom band_right band_top

set first [expr {0.513 + $m6_pitch / 2}]
while {$bottom + $first < $band_bottom} {
  set first [expr {$first + $m6_pitch}]
}
set count [expr {int(($band_top - $bottom - $first) / $m6_pitch) + 1}]

add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $first -number_of_straps $count

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
