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

  // Hub register, then an arm register in the channel under each tile's
  // pins. The two tiles of a row stand 106 um apart, so one register for
  // both would carry the whole bus along the channel, which has too few
  // tracks for it. The data registers load every cycle, and bc_valid alone
  // marks a packet.
  logic              hub_valid;
  logic [255:0]      hub_data;
  logic [7:0]        arm_valid;
  logic [7:0][255:0] arm_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hub_valid <= 1'b0;
      arm_valid <= '0;
    end else begin
      hub_valid <= packet_valid;
      arm_valid <= {8{hub_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    hub_data <= packet_data;
    arm_data <= {8{hub_data}};
  end

  assign bc_valid = arm_valid;
  assign bc_data  = arm_data;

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

`ifndef SYNTHESIS
  // Flops power up at random, and the reset reaches this logic only through
  // its synchronizers, so the check waits for the first reset
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // A tile never returns more credits than it was given
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit_check
    assert property (@(posedge core_clk) disable iff (!reset_seen || core_reset_n !== 1'b1)
      credit_count[tile] <= TILE_CREDITS);
  end
`endif

endmodule
