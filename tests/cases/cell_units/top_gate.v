// ============================================================================
// top_gate.v    Top netlist with a gate in the top's own module
// ============================================================================
// Deliberate test input for the unit count. The top's RTL holds no logic
// of its own, so a NAND gate at its level can be placed in no unit.
module bin_top(core_clk, prim_valid, scan_mode, prim_ready);
  input core_clk;
  input prim_valid;
  input scan_mode;
  output prim_ready;
  wire _0001_;
  wire _0002_;
  DFFHQNx1_ASAP7_75t_L \u_input.port_valid$_DFF_P_  (
    .CLK(core_clk),
    .D(prim_valid),
    .QN(_0001_)
  );
  INVx1_ASAP7_75t_L \u_input._0003_  (
    .A(_0001_),
    .Y(_0002_)
  );
  NAND2x1_ASAP7_75t_L _0004_ (
    .A(_0002_),
    .B(scan_mode),
    .Y(prim_ready)
  );
endmodule
