// ============================================================================
// unknown_unit.v    Top netlist with a cell of no known unit
// ============================================================================
// Deliberate test input for the unit count. The inverter under u_scrambler
// belongs to no unit of bin_top, so the count must stop on it.
module bin_top(core_clk, prim_valid, prim_ready);
  input core_clk;
  input prim_valid;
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
  INVx1_ASAP7_75t_L \u_scrambler._0004_  (
    .A(_0002_),
    .Y(prim_ready)
  );
endmodule
