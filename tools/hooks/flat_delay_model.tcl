# ============================================================================
# flat_delay_model.tcl    Delay model of the flat timing session
# ============================================================================
# The layout tool times the inputs of a gate that carry one signal as
# switching together, which adds delay to the later edge when their
# arrivals meet. The sign-off's timer times each input on its own. Flat
# timing judges its goals in the sign-off's model and reports the layout
# tool's model beside it. scripts/flat_timing.tcl calls these two procs.

proc flat_model_one_by_one {} {
  set_joint_inputs 0
}

proc flat_model_together {} {
  set_joint_inputs 1
}
