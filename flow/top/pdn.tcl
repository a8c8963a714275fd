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
