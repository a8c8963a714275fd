// ============================================================================
// tile_clean_environment.sv    Reset-time values never reaching the tile ports
// ============================================================================

module tile_clean (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [2:0]   tile_id,
  input logic         bc_valid,
  input logic [255:0] bc_data,
  input logic         rec_credit
);

  localparam int BLOCKS = 16;
  localparam int LIMIT  = 31;

  logic        bc_credit;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;

  bin_tile u_tile (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_id    (tile_id),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_credit  (bc_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_credit (rec_credit),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  // ==========================================================================
  // Clean flags
  // ==========================================================================
  // A clean register depends on the origin and the offsets of setup only as
  // they were while setup_ready was high, so two tiles whose setups agree
  // in those cycles hold the same value in it. A flag is set when its
  // register loads outside reset from clean sources only, and cleared by
  // any other load. The flags follow the clock enables of the registers,
  // which the proof's copy of the RTL carries on the former gated clock
  // nets.

  logic in_reset;
  logic setup_ready;

  assign in_reset    = !u_tile.reset_n;
  assign setup_ready = u_tile.setup_ready;

  // Stepper origins and evaluator offsets
  logic origin_clean;
  logic row_clean;
  logic bin_clean;
  logic bin_row_clean;
  logic offsets_clean;
  logic next_origin_clean;
  logic coverage_clean;

  always_comb begin
    if (u_tile.u_stepper.wants_primitive)
      next_origin_clean = setup_ready;
    else if (u_tile.u_stepper.step_column)
      next_origin_clean = origin_clean;
    else if (u_tile.u_stepper.step_row)
      next_origin_clean = row_clean;
    else if (u_tile.u_stepper.step_bin)
      next_origin_clean = bin_clean;
    else
      next_origin_clean = bin_row_clean;
  end

  assign coverage_clean = origin_clean && offsets_clean;

  always @(posedge core_clk) begin
    if (u_tile.u_stepper.block_clock)
      origin_clean <= !in_reset && next_origin_clean;
    if (u_tile.u_stepper.row_clock)
      row_clean <= !in_reset && next_origin_clean;
    if (u_tile.u_stepper.bin_clock)
      bin_clean <= !in_reset && next_origin_clean;
    if (u_tile.u_stepper.bin_row_clock)
      bin_row_clean <= !in_reset && next_origin_clean;
    if (u_tile.u_evaluators.offsets_clock)
      offsets_clean <= !in_reset && setup_ready;
  end

  // Mask slots
  logic [1:0][BLOCKS-1:0] slot_clean;
  logic [1:0]             bank_clean;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_clean[b] = &slot_clean[b];

    for (genvar k = 0; k < BLOCKS; k++) begin : g_slot
      always @(posedge core_clk) begin
        if (u_tile.u_mask.g_bank[b].g_slot[k].slot_clock)
          slot_clean[b][k] <= !in_reset && u_tile.u_mask.write && coverage_clean;
      end
    end
  end

  // Encoder rows and steps
  logic rows_clean;
  logic step_clean;

  always @(posedge core_clk) begin
    if (u_tile.u_encoder.row_clock)
      rows_clean <= !in_reset && u_tile.u_encoder.read && bank_clean[u_tile.u_mask.read_bank];
    if (u_tile.u_encoder.step_clock)
      step_clean <= !in_reset && u_tile.u_encoder.row_valid && rows_clean;
  end

  // Packer items, row kinds and queue entries. Row r of a bin's kinds
  // enters at slot 15 and leaves at slot 0.
  logic        hold_clean;
  logic        candidates_clean;
  logic [15:0] kinds_clean;
  logic [15:0] next_kinds_clean;
  logic [3:0]  body_clean;
  logic [1:0]  trailer_clean;

  assign candidates_clean = (!u_tile.u_packer.hold_valid || hold_clean)
                         && (!u_tile.u_packer.step_has_rows || step_clean);
  assign next_kinds_clean = u_tile.u_packer.step_has_rows ? {step_clean, kinds_clean[15:1]} : kinds_clean;

  always @(posedge core_clk) begin
    if (u_tile.u_packer.take_clock) begin
      hold_clean  <= !in_reset && candidates_clean;
      kinds_clean <= in_reset ? 16'd0 : next_kinds_clean;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_body
    always @(posedge core_clk) begin
      if (u_tile.u_packer.g_body[i].entry_clock)
        body_clean[i] <= !in_reset && candidates_clean;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_trailer
    always @(posedge core_clk) begin
      if (u_tile.u_packer.g_trailer[i].entry_clock)
        trailer_clean[i] <= !in_reset && (&next_kinds_clean);
    end
  end

  // ==========================================================================
  // Row counts
  // ==========================================================================
  // Rows read by the encoder and rows taken by the packer since the reset,
  // and the read number of the row in each encoder stage, all saturating.
  // The first trailer after a reset ends the sixteenth row read after it,
  // so every row kind that it carries was taken after the reset.

  logic [4:0] reads;
  logic [4:0] taken;
  logic [4:0] row_number;
  logic [4:0] step_number;

  function automatic logic [4:0] counted(logic [4:0] count);
    return (count == 5'(LIMIT)) ? count : count + 5'd1;
  endfunction

  always @(posedge core_clk) begin
    if (in_reset) begin
      reads <= '0;
      taken <= '0;
    end else begin
      if (u_tile.u_encoder.read)
        reads <= counted(reads);
      if (u_tile.u_packer.step_take && u_tile.u_packer.step_has_rows)
        taken <= counted(taken);
    end
    if (u_tile.u_encoder.row_clock)
      row_number <= counted(reads);
    if (u_tile.u_encoder.step_clock)
      step_number <= row_number;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic       row_valid;
  logic       step_valid;
  logic [4:0] in_flight;

  assign row_valid  = u_tile.u_encoder.row_valid;
  assign step_valid = u_tile.u_encoder.step_valid;
  assign in_flight  = 5'(row_valid) + 5'(step_valid);

  // Walk, evaluation and mask
  always @* begin
    walk_clean: assert (!u_tile.u_stepper.valid
      || (origin_clean && row_clean && bin_clean && bin_row_clean && offsets_clean));
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    always @* begin
      full_bank_clean: assert (!u_tile.u_mask.full[b] || bank_clean[b]);
    end

    for (genvar k = 0; k < BLOCKS; k++) begin : g_slot_check
      always @* begin
        filled_slot_clean: assert (!(u_tile.u_mask.fill_bank == 1'(b) && !u_tile.u_mask.full[b]
          && 4'(k) < u_tile.u_mask.fill_count) || slot_clean[b][k]);
      end
    end
  end

  // Encoder and packer
  always @* begin
    rows_valid_clean: assert (!row_valid || rows_clean);
    step_valid_clean: assert (!step_valid || step_clean);
    hold_valid_clean: assert (!u_tile.u_packer.hold_valid || hold_clean);
    body_pointers: assert (u_tile.u_packer.body_count <= 3'd4 && u_tile.u_packer.body_write_index
      == 2'(u_tile.u_packer.body_read_index + 2'(u_tile.u_packer.body_count)));
    trailer_pointers: assert (u_tile.u_packer.trailer_count <= 2'd2 && u_tile.u_packer.trailer_write_index
      == 1'(u_tile.u_packer.trailer_read_index + 1'(u_tile.u_packer.trailer_count)));
  end

  for (genvar j = 0; j < 4; j++) begin : g_body_check
    always @* begin
      body_entry_clean: assert (!(3'(j) < u_tile.u_packer.body_count)
        || body_clean[2'(u_tile.u_packer.body_read_index + 2'(j))]);
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_trailer_check
    always @* begin
      trailer_entry_clean: assert (!(2'(j) < u_tile.u_packer.trailer_count)
        || trailer_clean[1'(u_tile.u_packer.trailer_read_index + 1'(j))]);
    end
  end

  // Row kinds. A tile of 32 evaluators has no tail step, so every row
  // stage and step carries a row.
  always @* begin
    no_tail: assert (!u_tile.u_encoder.tail_pending);
    rows_in_row_stage: assert (!row_valid || u_tile.u_encoder.row_has_rows);
    rows_in_step_stage: assert (!step_valid || u_tile.u_encoder.step_has_rows);
    row_is_last_read: assert (!row_valid || row_number == reads);
    step_follows_row: assert (!step_valid || reads == 5'(LIMIT) || 6'(step_number) + 6'(row_valid) == 6'(reads));
    step_before_limit: assert (!step_valid || reads != 5'(LIMIT) || step_number >= 5'(LIMIT - 1));
    taken_count: assert (reads == 5'(LIMIT) || 6'(taken) + 6'(in_flight) == 6'(reads));
    taken_past_first_bin: assert (reads != 5'(LIMIT) || taken >= 5'd16);
    read_position: assert (reads == 5'(LIMIT) || u_tile.u_encoder.read_step == 4'(reads));
    row_end_number: assert (!(row_valid && u_tile.u_encoder.row_end)
      || row_number == 5'd16 || row_number == 5'(LIMIT));
    step_end_number: assert (!(step_valid && u_tile.u_encoder.step_end)
      || step_number == 5'd16 || step_number == 5'(LIMIT));
  end

  for (genvar s = 0; s < 16; s++) begin : g_kinds_check
    always @* begin
      kinds_taken_clean: assert (!(taken >= 5'(16 - s)) || kinds_clean[s]);
    end
  end

  // Record words
  always @* begin
    if (u_tile.u_packer.send && u_tile.u_packer.state == 2'd2) begin
      if (u_tile.u_packer.trailer_due)
        trailer_word_clean: assert (trailer_clean[u_tile.u_packer.trailer_read_index]);
      else
        body_word_clean: assert (body_clean[u_tile.u_packer.body_read_index]);
    end
    trailer_push_clean: assert (!u_tile.u_packer.trailer_push || (&next_kinds_clean));
`ifdef CHECK_REACH
    trailer_reached: cover (u_tile.u_packer.trailer_push && taken == 5'd15 && u_tile.rec_valid);
`endif
  end

endmodule
