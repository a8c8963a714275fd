# ============================================================================
# set_rc.tcl    Wire parasitics for placement-stage estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value averages every layer (51 ohm/um), while the
# tree is routed on M4 and above. M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

# Extraction reads each cut's resistance from the database, where the
# technology LEF leaves it at zero, so a routed stack of vias cost nothing
# and clock branches read up to 18 ps early against sign-off's extraction.
# The cuts get the platform's via values above, in ohms, and V9, which it
# leaves out, takes V8's.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
