// ============================================================================
// tile_setup.sv    Primitive decode, bin clamp and per-sample edge offsets
// ============================================================================

module tile_setup #(
  parameter int GROUP_ROWS = 4,
  parameter int JOB_BITS   = 49
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,
  input  logic [2:0]                             tile_id,

  input  logic                                   packet_valid,
  input  logic [255:0]                           packet,
  output logic                                   packet_accept,

  input  logic [4:0]                             grid_last_x,
  input  logic [3:0]                             grid_last_y,
  input  logic [127:0]                           pattern,
  output logic                                   pattern_busy,

  output logic                                   job_valid,
  output logic                                   job_offer,
  output logic [JOB_BITS-1:0]                    job,
  input  logic                                   job_ready,

  output logic                                   setup_ready,
  input  logic                                   setup_take,
  output logic [2:0][39:0]                       first_origin,
  output logic [2:0][23:0]                       coef_a,
  output logic [2:0][23:0]                       coef_b,
  output logic [4:0]                             first_x,
  output logic [3:0]                             first_y,
  output logic [4:0]                             last_x,
  output logic [3:0]                             last_y,
  output logic [2:0][GROUP_ROWS-1:0][7:0][29:0]  offsets
);

  localparam logic [3:0] TYPE_PRIMITIVE = 4'd1;

  // --------------------------------------------------------------------------
  // Decode and clamp
  // --------------------------------------------------------------------------
  logic [3:0]  packet_type;
  logic        is_primitive;
  logic        is_marker;
  logic [4:0]  range_first_x;
  logic [3:0]  range_first_y;
  logic [4:0]  range_last_x;
  logic [3:0]  range_last_y;
  logic [4:0]  clamped_last_x;
  logic [3:0]  clamped_last_y;
  logic [1:0]  skip_x;
  logic        skip_y;
  logic [5:0]  owned_first_x;
  logic [4:0]  owned_first_y;
  logic        owned;

  assign packet_type   = packet[3:0];
  assign is_primitive  = (packet_type == TYPE_PRIMITIVE);
  assign is_marker     = (packet_type[3:2] == 2'b01);
  assign range_first_x = packet[24:20];
  assign range_first_y = packet[28:25];
  assign range_last_x  = packet[33:29];
  assign range_last_y  = packet[37:34];

  assign clamped_last_x = (range_last_x > grid_last_x) ? grid_last_x : range_last_x;
  assign clamped_last_y = (range_last_y > grid_last_y) ? grid_last_y : range_last_y;

  // First owned bin: the smallest bin at or after the range start whose
  // position matches the tile number
  assign skip_x        = tile_id[1:0] - range_first_x[1:0];
  assign skip_y        = tile_id[2] ^ range_first_y[0];
  assign owned_first_x = {1'b0, range_first_x} + {4'b0, skip_x};
  assign owned_first_y = {1'b0, range_first_y} + {4'b0, skip_y};
  assign owned         = (owned_first_x <= {1'b0, clamped_last_x}) && (owned_first_y <= {1'b0, clamped_last_y});

  // --------------------------------------------------------------------------
  // Acceptance and jobs
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_BUSY,
    SLOT_READY
  } slot_state_t;

  slot_state_t slot_state;
  logic        load;

  always_comb begin
    packet_accept = 1'b0;
    if (packet_valid) begin
      if (is_primitive)
        packet_accept = !owned || ((slot_state == SLOT_FREE) && job_ready);
      else if (is_marker)
        packet_accept = job_ready;
      else
        packet_accept = 1'b1;
    end
  end

  assign load      = packet_accept && is_primitive && owned;
  assign job_valid = packet_accept && (is_marker || (is_primitive && owned));

  // A job can be made only from a marker or from a primitive that a free slot
  // takes. The packer's entry gates open on this early term, because
  // job_valid comes through the ownership decode.
  assign job_offer = packet_valid && (is_marker || (slot_state == SLOT_FREE));

  // Job layout: [48] marker; primitive: [15:0] ID, [20:16] first x,
  // [24:21] first y, [29:25] last x, [33:30] last y; marker: [47:44] type,
  // [43:0] packet bits [47:4]
  always_comb begin
    job = '0;
    if (is_marker) begin
      job[48]    = 1'b1;
      job[47:44] = packet_type;
      job[43:0]  = packet[47:4];
    end else begin
      job[15:0]  = packet[19:4];
      job[20:16] = owned_first_x[4:0];
      job[24:21] = owned_first_y[3:0];
      job[29:25] = clamped_last_x;
      job[33:30] = clamped_last_y;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The offsets take eight steps, one column of the pattern a step. The
  // origin takes five Horner steps and a final one inside the same window.
  logic [2:0] step;
  logic [2:0] next_step;
  logic       free;
  logic       busy;

  assign next_step    = free ? 3'd0 : step + 1'b1;
  assign free         = (slot_state == SLOT_FREE);
  assign busy         = (slot_state == SLOT_BUSY);
  assign pattern_busy = busy;
  assign setup_ready  = (slot_state == SLOT_READY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_state <= SLOT_FREE;
      step       <= '0;
    end else begin
      case (slot_state)
        SLOT_FREE: begin
          if (load)
            slot_state <= SLOT_BUSY;
          step <= '0;
        end
        SLOT_BUSY: begin
          if (step == 3'd7)
            slot_state <= SLOT_READY;
          step <= step + 1'b1;
        end
        default: begin
          if (setup_take)
            slot_state <= SLOT_FREE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Primitive registers
  // --------------------------------------------------------------------------
  // A free slot follows every packet at the head of the FIFO, so that its
  // gates are enabled from the slot state and packet_valid and not through
  // the ownership decode.
  logic        slot_clock;
  logic [4:0]  slot_first_x;
  logic [3:0]  slot_first_y;
  logic [4:0]  slot_last_x;
  logic [3:0]  slot_last_y;

  cell_clock_gate u_slot_gate (
    .clock       (core_clk),
    .enable      ((free && packet_valid) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_first_x <= owned_first_x[4:0];
    slot_first_y <= owned_first_y[3:0];
    slot_last_x  <= clamped_last_x;
    slot_last_y  <= clamped_last_y;
  end

  assign first_x = slot_first_x;
  assign first_y = slot_first_y;
  assign last_x  = slot_last_x;
  assign last_y  = slot_last_y;

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------
  // The lanes load with the slot and step with the columns. Their update in
  // the last step is not read, because the next load starts them again.
  logic lane_clock;

  cell_clock_gate u_lane_gate (
    .clock       (core_clk),
    .enable      ((free && packet_valid) || (busy && (step != 3'd7)) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  // Offsets of column dx are written at step dx. The staging registers hold
  // the complement because the kit's flops have an inverted output only, so
  // the copy into the evaluators needs no inverters.
  logic [7:0] column_clock;

  for (genvar dx = 0; dx < 8; dx++) begin : g_column_gate
    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((busy && (step == 3'(dx))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (column_clock[dx])
    );
  end

  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [23:0] packet_a;
    logic signed [23:0] packet_b;
    logic signed [23:0] packet_c;
    logic               packet_top_left;
    logic signed [26:0] packet_constant;

    logic signed [23:0] a;
    logic signed [23:0] b;
    logic signed [25:0] triple_a;
    logic signed [25:0] triple_b;
    logic signed [26:0] constant;

    // The edge fields are read only by a free slot. At other times they are
    // held at zero, to keep the changes of the FIFO head out of the adders.
    assign packet_a = packet[40 + 72*e +: 24] & {24{free}};
    assign packet_b = packet[64 + 72*e +: 24] & {24{free}};
    assign packet_c = packet[88 + 72*e +: 24] & {24{free}};

    // Top-left rule folded into the constant: E + top_left - 1 >= 0 holds
    // exactly when the edge passes, because E is an integer.
    assign packet_top_left = (packet_a > 24'sd0) || ((packet_a == 24'sd0) && (packet_b > 24'sd0));
    assign packet_constant = 27'(signed'({packet_c, 2'b00})) + (packet_top_left ? 27'sd0 : -27'sd1);

    always_ff @(posedge slot_clock) begin
      a        <= packet_a;
      b        <= packet_b;
      triple_a <= 26'(packet_a) + 26'(signed'({packet_a, 1'b0}));
      triple_b <= 26'(packet_b) + 26'(signed'({packet_b, 1'b0}));
      constant <= packet_constant;
    end

    assign coef_a[e] = a;
    assign coef_b[e] = b;

    // Origin of the first owned bin, 64 * (2A * bx + B * by) + constant
    logic signed [39:0] origin;
    logic [2:0]         bit_index;
    logic [7:0]         bits_x;
    logic [7:0]         bits_y;
    logic signed [30:0] horner_a;
    logic signed [30:0] horner_b;
    logic signed [30:0] horner;

    assign bit_index = 3'd4 - step;
    assign bits_x    = {3'b0, slot_first_x};
    assign bits_y    = {4'b0, slot_first_y};
    assign horner_a  = bits_x[bit_index] ? 31'(signed'({a, 1'b0})) : 31'sd0;
    assign horner_b  = bits_y[bit_index] ? 31'(b) : 31'sd0;
    assign horner    = 31'(signed'({origin[29:0], 1'b0})) + horner_a + horner_b;

    always_ff @(posedge lane_clock) begin
      if (free)
        origin <= '0;
      else if (step < 3'd5)
        origin <= 40'(horner);
      else if (step == 3'd5)
        origin <= 40'(signed'({origin[33:0], 6'b0})) + 40'(constant);
    end

    assign first_origin[e] = origin;

    // Offset lanes, one for each group row. Lane q holds 4 * (dx * A + q * B)
    // and adds the pattern offset of column dx.
    for (genvar q = 0; q < GROUP_ROWS; q++) begin : g_lane
      logic signed [29:0]       partial;
      logic [3:0]               sample_offset;
      logic signed [29:0]       offset_a;
      logic signed [29:0]       offset_b;
      logic signed [29:0]       lane_value;

      // The pattern offset is fetched a step ahead to keep the step count
      // off the adder path
      always_ff @(posedge lane_clock) begin
        sample_offset <= pattern[32*(q % 4) + 4*next_step +: 4];
      end

      always_comb begin
        case (sample_offset[1:0])
          2'd0:    offset_a = 30'sd0;
          2'd1:    offset_a = 30'(a);
          2'd2:    offset_a = 30'(signed'({a, 1'b0}));
          default: offset_a = 30'(triple_a);
        endcase
        case (sample_offset[3:2])
          2'd0:    offset_b = 30'sd0;
          2'd1:    offset_b = 30'(b);
          2'd2:    offset_b = 30'(signed'({b, 1'b0}));
          default: offset_b = 30'(triple_b);
        endcase
      end

      always_ff @(posedge lane_clock) begin
        if (free)
          partial <= 30'(packet_b) * 30'sd4 * 30'(q);
        else
          partial <= partial + 30'(signed'({a, 2'b00}));
      end

      assign lane_value = 30'(partial + offset_a + offset_b);

      for (genvar dx = 0; dx < 8; dx++) begin : g_column
        logic [29:0] staged;

        always_ff @(posedge column_clock[dx]) begin
          staged <= ~lane_value;
        end

        assign offsets[e][q][dx] = ~staged;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The clamped last column is compared only with the tile's own columns,
  // here and in the walk and the packer, and these equal the tile number
  // mod 4. For an even x, x <= L and x <= (L xor 1) agree, so in an even
  // tile no result depends on bit 0 of the grid's last column.
  logic [4:0] flipped_grid_last_x;
  logic [4:0] flipped_last_x;

  assign flipped_grid_last_x = grid_last_x ^ 5'd1;
  assign flipped_last_x      = (range_last_x > flipped_grid_last_x) ? flipped_grid_last_x : range_last_x;

  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  owned_column: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    packet_valid && is_primitive |-> owned_first_x[1:0] == tile_id[1:0]);

  even_ownership: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    packet_valid && is_primitive && !tile_id[0]
      |-> (owned_first_x <= {1'b0, clamped_last_x}) == (owned_first_x <= {1'b0, flipped_last_x}));

  first_column: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    setup_ready |-> first_x[1:0] == tile_id[1:0]);
`endif

endmodule
