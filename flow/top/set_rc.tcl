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
