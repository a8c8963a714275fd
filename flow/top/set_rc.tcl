# ============================================================================
# set_rc.tcl    Wire parasitics of bin_top for the flow's estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value averages every layer (51 ohm/um); the trunks
# run on M5 and above
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction reads each cut's resistance from the database, where the
# technology LEF leaves it at zero, so a routed stack of vias cost nothing
# and clock branches read up to 18 ps early against sign-off's extraction.
# The cuts get the platform's via values above, in ohms, and V9, which it
# leaves out, takes V8's.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
