# ============================================================================
# bin_top_views.sdc    Top-level constraints for writing timing models
# ============================================================================

# Functional clocks, test inputs free and no driver on the clock ports, so
# that the models keep every arc and no buffer delay of the top's own SDC
set sdc_mode views
source [file join [file dirname [info script]] bin_top.sdc]
