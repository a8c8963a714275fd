// ============================================================================
// bin_distributor.sv    Packet broadcast and per-tile credits
// ============================================================================

module bin_distributor (
  input  logic                core_clk,
  input  logic                core_reset_n,

  // Decoded packets
  input  logic                packet_valid,
  input  logic [255:0]        packet_data,
  output logic                credit_available,
  output logic                credit_available_next,

  // Tiles
  output logic [7:0]          bc_valid,
  output logic [7:0][255:0]   bc_data,
  input  logic [7:0]          bc_credit
);

  localparam logic [2:0] TILE_CREDITS = 3'd6;

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  // Hub register, one copy for each half of the long arm (tiles 0 to 3 and
  // tiles 4 to 7), then an arm register for each row of two tiles, so no
  // flop drives more than two flops or two tile pins. The copies are equal
  // by design and must be kept apart through synthesis. The data registers
  // load every cycle, and bc_valid alone marks a packet.
  logic [1:0]        hub_valid;
  logic [1:0][255:0] hub_data;
  logic [3:0]        arm_valid;
  logic [3:0][255:0] arm_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hub_valid <= '0;
      arm_valid <= '0;
    end else begin
      hub_valid <= {2{packet_valid}};
      for (int row = 0; row < 4; row++) begin
        arm_valid[row] <= hub_valid[row / 2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    hub_data <= {2{packet_data}};
    for (int row = 0; row < 4; row++) begin
      arm_data[row] <= hub_data[row / 2];
    end
  end

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      bc_valid[tile] = arm_valid[tile / 2];
      bc_data[tile]  = arm_data[tile / 2];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [7:0]      credit_return;
  logic [7:0][2:0] credit_count;
  logic [7:0][2:0] credit_count_next;
  logic [7:0]      credit_left;

  // Credit pulses cross the long arm through their own register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bc_credit;
    end
  end

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      credit_count_next[tile] = credit_count[tile] - {2'd0, packet_valid} + {2'd0, credit_return[tile]};
      credit_left[tile]       = credit_count_next[tile] != 3'd0;
    end
  end

  assign credit_available_next = &credit_left;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_count     <= {8{TILE_CREDITS}};
      credit_available <= 1'b1;
    end else begin
      credit_count     <= credit_count_next;
      credit_available <= credit_available_next;
    end
  end

  // A tile never returns more credits than it was given
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit_check
    assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
      credit_count[tile] <= TILE_CREDITS);
  end

endmodule
