# ============================================================================
# set_rc.tcl    Wire parasitics for placement-stage estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value averages every layer (51 ohm/um), while the
# tree is routed on M4 and above. M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5
