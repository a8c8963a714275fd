// ============================================================================
// cell_test_mux.sv    Test-mode select of the kit, kept as cells
// ============================================================================

module cell_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic value,
  output logic selected
);

  // Synthesis wrote a plain select with a consensus term, through which the
  // test input still reached the logic with test_mode held low. As one AO22
  // cell, which the flow does not touch, test_mode low blocks it.
  logic mission_mode;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (mission_mode)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (mission_mode),
    .B2 (value),
    .Y  (selected)
  );

endmodule
