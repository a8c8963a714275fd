// ============================================================================
// cut_short.v    Top netlist that ends inside an instance
// ============================================================================
// Deliberate test input for the unit count. The file stops in the middle
// of a cell, as a netlist cut short while being written.
module bin_top(core_clk, prim_valid, prim_ready);
  input core_clk;
  input prim_valid;
  output prim_ready;
  wire _0001_;
  DFFHQNx1_ASAP7_75t_L \u_input.port_valid$_DFF_P_  (
    .CLK(core_clk),
    .D(prim_valid),
