// ============================================================================
// bin_input.sv    Port register, packet decode and pass control
// ============================================================================

module bin_input (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         port_reset_n,
  input  logic         core_ready,
  input  logic         scan_en,

  // Primitive stream
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  // Distributor
  output logic         packet_valid,
  output logic [255:0] packet_data,
  input  logic         credit_available,
  input  logic         credit_available_next
);

  localparam logic [3:0] TYPE_PRIMITIVE = 4'd1;
  localparam logic [3:0] TYPE_GRID      = 4'd2;
  localparam logic [3:0] TYPE_TABLE     = 4'd5;
  localparam logic [3:0] TYPE_START     = 4'd6;
  localparam logic [3:0] TYPE_END       = 4'd7;

  logic       port_valid;
  logic       ready;
  logic       in_pass;
  logic       accept;
  logic [3:0] packet_type;
  logic       keep;
  logic       consume;
  logic       port_valid_next;

  // Port register
  // It loads through a clock gate whenever ready is high, valid or not, so
  // that prim_valid reaches only the valid flop and not 256 enables.
  logic port_clock;

  assign accept = prim_valid & prim_ready;

  cell_clock_gate u_port_gate (
    .clock       (core_clk),
    .enable      (prim_ready),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    packet_data <= prim_data;
  end

  // Decode and pass control
  // Outside a pass primitives and ends are dropped, inside one a repeated
  // start is dropped, and configuration is always kept.
  assign packet_type = packet_data[3:0];

  always_comb begin
    keep = 1'b0;
    if (packet_type >= TYPE_GRID && packet_type <= TYPE_TABLE) begin
      keep = 1'b1;
    end else if (packet_type == TYPE_PRIMITIVE || packet_type == TYPE_END) begin
      keep = in_pass;
    end else if (packet_type == TYPE_START) begin
      keep = ~in_pass;
    end
  end

  assign packet_valid    = port_valid & keep & credit_available;
  assign consume         = port_valid & (~keep | credit_available);
  assign port_valid_next = accept | (port_valid & ~consume);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_valid <= 1'b0;
      in_pass    <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      if (packet_valid && packet_type == TYPE_START) begin
        in_pass <= 1'b1;
      end else if (packet_valid && packet_type == TYPE_END) begin
        in_pass <= 1'b0;
      end
    end
  end

  // Ready
  // The port register is the only buffer, so ready is raised only when the
  // packet it will hold next cycle is sure to leave then. The synchronized
  // reset masks the flop, ahead of the distributed one, to accept nothing
  // in the first cycle of a reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready & (~port_valid_next | credit_available_next);
    end
  end

  assign prim_ready = ready & port_reset_n;

endmodule
