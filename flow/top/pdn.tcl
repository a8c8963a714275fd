# ============================================================================
# pdn.tcl    Power grid of bin_top, rails to the M9 bump mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Offsets count from the core's south-west corner, which is also the west
# tile column's origin.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Hub, channels and strip. A 10 um channel always holds one M6 pair.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.20
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.20

# The hub has a single row of bumps, so its current runs east and west to
# them. Wide M6 pairs between the regular ones, over the hub's height only,
# add to M8 there. A pair's VSS strap lies 1.4 um above its VDD strap, and
# the last pair is the last whose VSS strap stays in the hub.
lassign $::env(CORE_AREA) - core_south - - - notch_y
set hub_pairs [expr {int(($notch_y - $core_south - 3.11 - 1.4) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.856 -pitch 5.40 -offset 3.11 \
  -number_of_straps $hub_pairs

# Rows stop 1.62 um short of each SRAM, and the grid makes no via inside
# a macro's placement halo, so the rails beside an SRAM end up to 5 um past
# the last via to M5. The SRAMs' clock buffers and the logic beside their
# pins sit on those dead ends, which set the worst drop of both rails in
# run 018. A pair of M5 straps is added just outside the halo at every such
# row end in the hub.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_west
set hub_top [expr {round($notch_y * $dbu)}]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $hub_top} {
    continue
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$macro yMin] >= [$box yMax] || [$macro yMax] <= [$box yMin]} {
      continue
    }
    set halo [$inst getHalo]
    set halo_west [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set halo_east [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    if {abs([$macro xMin] - [$box xMax]) < round(2.0 * $dbu)} {
      dict set row_ends [expr {min([$box xMax], [$macro xMin] - $halo_west)}] west
    }
    if {abs([$box xMin] - [$macro xMax]) < round(2.0 * $dbu)} {
      dict set row_ends [expr {max([$box xMin], [$macro xMax] + $halo_east)}] east
    }
  }
}
dict for {edge side} $row_ends {
  set edge_um [expr {$edge / double($dbu)}]

  # Distance from the row end back to the last regular strap with vias
  set phase [expr {fmod($edge_um - $core_west - 1.20, 5.40)}]
  if {$side eq "west"} {
    set reach [expr {$phase - 0.192 - 0.06}]
    if {$reach < 0} {
      set reach [expr {$reach + 5.40}]
    }
    set vdd_centre [expr {$edge_um - 0.25 - 0.192}]
  } else {
    set reach [expr {5.40 - $phase - 0.06}]
    if {$reach < 0} {
      set reach [expr {$reach + 5.40}]
    }
    set vdd_centre [expr {$edge_um + 0.25}]
  }
  if {$reach < 1.0} {
    continue
  }
  puts [format "pdn: M5 pair at the %s row end x = %.3f um, %.2f um past the last via" $side $edge_um $reach]
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 \
    -offset [expr {$vdd_centre - $core_west}] -number_of_straps 1
}

# M7 runs over the tiles too. The column pitch is exactly eight periods, so
# every tile sees the same straps at the same place.
set m7_pitch [expr {$::env(TILE_COLUMN_PITCH) / 8.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

# Mesh under the bumps, at the kit's widest strap (2 um) with room for the
# 1 um wide-metal spacing. The 50 um bump pitch is eight M9 periods, so a
# VDD strap runs under the centre of every bump column, and a 16 um pad
# covers three VDD straps or two VSS straps.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 1.00
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.25 -offset 4.09

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The M7 straps land on the tile's M6 pins. The halo keeps the hub's M5 and
# M6 straps off the tile's south pins.

define_pdn_grid -name tiles -macro -cells {bin_tile} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Supply rails on M4, 8 um long and thin. Dense M5 straps over each macro cut
# the rails into short pieces and reach the hub's M6 straps above.

define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.420 -pitch 1.08 -offset 0.30
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
