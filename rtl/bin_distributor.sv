// ============================================================================
// bin_distributor.sv    Packet delivery to the tiles and per-tile credits
// ============================================================================

module bin_distributor (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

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

  localparam logic [2:0] TILE_CREDITS   = 3'd6;
  localparam logic [3:0] TYPE_PRIMITIVE = 4'd1;

  // ==========================================================================
  // Tiles of a packet
  // ==========================================================================

  // A primitive goes to the tiles that own a bin of its range, as the packet
  // gives it, and every other packet to all eight. The tiles clamp the range
  // to the grid themselves, and a tile sent a primitive whose own bins all
  // lie past the grid makes nothing of it.
  logic       is_primitive;
  logic [4:0] first_x;
  logic [3:0] first_y;
  logic [4:0] last_x;
  logic [3:0] last_y;
  logic [3:0] column_owned;
  logic [1:0] row_owned;
  logic [7:0] packet_tiles;
  logic [7:0] packet_sent;

  assign is_primitive = packet_data[3:0] == TYPE_PRIMITIVE;
  assign first_x      = packet_data[24:20];
  assign first_y      = packet_data[28:25];
  assign last_x       = packet_data[33:29];
  assign last_y       = packet_data[37:34];

  // First bin of each column and row class at or after the range start
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0] skip;
    logic [5:0] owned_x;

    assign skip                 = 2'(column) - first_x[1:0];
    assign owned_x              = {1'b0, first_x} + {4'd0, skip};
    assign column_owned[column] = owned_x <= {1'b0, last_x};
  end

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [4:0] owned_y;

    assign owned_y        = {1'b0, first_y} + {4'd0, first_y[0] ^ 1'(row)};
    assign row_owned[row] = owned_y <= {1'b0, last_y};
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign packet_tiles[tile] = ~is_primitive | (column_owned[tile % 4] & row_owned[tile / 4]);
  end

  assign packet_sent = packet_tiles & {8{packet_valid}};

  // ==========================================================================
  // Delivery
  // ==========================================================================

  // Hub register, then an arm register in the channel under each tile's
  // pins. The two tiles of a row stand 106 um apart, so one register for
  // both would carry the whole bus along the channel, which has too few
  // tracks for it. The hub loads on a kept packet and an arm register only
  // when its tile is sent one, so an idle tile's bc_data holds still.
  logic [7:0]        hub_valid;
  logic [255:0]      hub_data;
  logic [7:0]        arm_valid;
  logic [7:0][255:0] arm_data;
  logic              hub_clock;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hub_valid <= '0;
      arm_valid <= '0;
    end else begin
      hub_valid <= packet_sent;
      arm_valid <= hub_valid;
    end
  end

  cell_clock_gate u_hub_gate (
    .clock       (core_clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clock (hub_clock)
  );

  always_ff @(posedge hub_clock) begin
    hub_data <= packet_data;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_arm
    logic         arm_clock;
    logic [255:0] arm_packet;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (hub_valid[tile]),
      .test_enable (scan_en),
      .gated_clock (arm_clock)
    );

    always_ff @(posedge arm_clock) begin
      arm_packet <= hub_data;
    end

    assign arm_data[tile] = arm_packet;
  end

  assign bc_valid = arm_valid;
  assign bc_data  = arm_data;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A tile's credit is taken only for a packet that it is sent. A packet is
  // released only while every tile holds a credit, whichever tiles it goes
  // to, so the release waits for no decode of the packet's range.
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
      credit_count_next[tile] = credit_count[tile] - {2'd0, packet_sent[tile]} + {2'd0, credit_return[tile]};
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
  // its synchronizers, so the checks wait for the first reset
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

  // Delivery against the ownership rule, bin by bin. Every kept packet is
  // followed for the two register stages, and in each cycle every tile must
  // be sent exactly the packets that are not primitives or whose range
  // holds one of its bins, unchanged.
  function automatic bit range_holds(int from_x, int from_y, int to_x, int to_y, int tile);
    for (int y = from_y; y <= to_y; y++) begin
      for (int x = from_x; x <= to_x; x++) begin
        if ((x % 4) + 4 * (y % 2) == tile)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [1:0]        kept_valid;
  logic [1:0][255:0] kept_packet;
  logic [255:0]      sent_packet;
  logic              sent_primitive;
  logic [7:0]        expected_sent;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      kept_valid <= '0;
    end else begin
      kept_valid <= {kept_valid[0], packet_valid === 1'b1};
    end
    kept_packet <= {kept_packet[0], packet_data};
  end

  assign sent_packet    = kept_packet[1];
  assign sent_primitive = sent_packet[3:0] == TYPE_PRIMITIVE;

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      expected_sent[tile] = kept_valid[1] && (!sent_primitive || range_holds(int'(sent_packet[24:20]),
        int'(sent_packet[28:25]), int'(sent_packet[33:29]), int'(sent_packet[37:34]), tile));
    end
  end

  // The messages read the sampled values, because the action runs after the
  // registers have moved on
  for (genvar tile = 0; tile < 8; tile++) begin : g_delivery_check
    tile_sent: assert property (@(posedge core_clk) disable iff (!reset_seen || core_reset_n !== 1'b1)
      bc_valid[tile] == expected_sent[tile])
      else $error("delivery: tile %0d sent %0b, expected %0b, for a packet of type %0d over bins x %0d to %0d, y %0d to %0d",
                  tile, $sampled(bc_valid[tile]), $sampled(expected_sent[tile]), $sampled(sent_packet[3:0]),
                  $sampled(sent_packet[24:20]), $sampled(sent_packet[33:29]),
                  $sampled(sent_packet[28:25]), $sampled(sent_packet[37:34]));

    tile_data: assert property (@(posedge core_clk) disable iff (!reset_seen || core_reset_n !== 1'b1)
      bc_valid[tile] |-> bc_data[tile] == sent_packet)
      else $error("delivery: tile %0d sent a packet other than the one kept", tile);
  end
`endif

endmodule
