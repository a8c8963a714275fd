# ============================================================================
# eco_detail_route.tcl    Marker mending and wiring check of ECO
# ============================================================================
# The ECO's route may leave a few markers where it reached into routed
# neighbours. They are mended in place, and the metal is then traced for
# opens, so that a broken net stops the step before fill and sign-off.

set ::eco_markers_left [finish_route]
set ::eco_wiring_faults [check_wiring]
