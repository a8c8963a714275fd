// ============================================================================
// tile_packer.sv    Segment assembly and record stream output
// ============================================================================

module tile_packer #(
  parameter int ROWS_PER_STEP = 1,
  parameter int JOB_BITS      = 49
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 scan_en,

  input  logic                                 job_valid,
  input  logic                                 job_offer,
  input  logic [JOB_BITS-1:0]                  job,
  output logic                                 job_ready,

  input  logic                                 step_valid,
  input  logic                                 step_has_rows,
  input  logic                                 step_end,
  input  logic [ROWS_PER_STEP-1:0][1:0]        step_kinds,
  input  logic [ROWS_PER_STEP-1:0][31:0]       step_items,
  output logic                                 step_ready,

  output logic                                 rec_valid,
  output logic [63:0]                          rec_data,
  output logic                                 rec_last,
  input  logic                                 rec_credit
);

  localparam int JOB_DEPTH     = 4;
  localparam int BODY_DEPTH    = 4;
  localparam int TRAILER_DEPTH = 2;
  localparam int CANDIDATES    = ROWS_PER_STEP + 1;

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------
  logic [JOB_DEPTH-1:0][JOB_BITS-1:0] jobs;
  logic [1:0]                         job_write_index;
  logic [1:0]                         job_read_index;
  logic [2:0]                         job_count;
  logic                               job_pop;
  logic [JOB_BITS-1:0]                job_head;

  assign job_ready = (job_count != 3'(JOB_DEPTH));
  assign job_head  = jobs[job_read_index];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_write_index <= '0;
      job_read_index  <= '0;
      job_count       <= '0;
    end else begin
      if (job_valid)
        job_write_index <= job_write_index + 1'b1;
      if (job_pop)
        job_read_index <= job_read_index + 1'b1;
      job_count <= job_count + 3'(job_valid) - 3'(job_pop);
    end
  end

  // The entry at the write index loads whenever setup offers a job and is
  // kept only when the index moves on, so the gates do not wait for
  // job_valid.
  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    logic                entry_clock;
    logic [JOB_BITS-1:0] stored;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((job_offer && job_ready && (job_write_index == 2'(i))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= job;
    end

    assign jobs[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Item pairing
  // --------------------------------------------------------------------------
  // Items of runs and raw rows are paired in row order. A held item waits for
  // the next one, and the end of a bin flushes it alone.
  logic                         hold_valid;
  logic [31:0]                  hold_item;
  logic [31:0]                  kinds;
  logic [3:0]                   bin_words;
  logic                         step_take;

  logic [CANDIDATES-1:0]        candidate_valid;
  logic [CANDIDATES-1:0][31:0]  candidate;
  logic [1:0]                   pick_count;
  logic [2:0][31:0]             picked;
  logic                         body_push;
  logic [63:0]                  body_word;
  logic                         next_hold_valid;
  logic [31:0]                  next_hold_item;
  logic [31:0]                  next_kinds;
  logic                         trailer_push;
  logic [35:0]                  trailer_entry;

  assign step_take = step_valid && step_ready;

  always_comb begin
    candidate_valid[0] = hold_valid;
    candidate[0]       = hold_item;
    for (int i = 0; i < ROWS_PER_STEP; i++) begin
      candidate_valid[i + 1] = step_has_rows && step_kinds[i][1];
      candidate[i + 1]       = step_items[i];
    end

    pick_count = '0;
    picked     = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate_valid[i]) begin
        picked[pick_count] = candidate[i];
        pick_count         = pick_count + 1'b1;
      end
    end

    body_push       = 1'b0;
    body_word       = {picked[1], picked[0]};
    next_hold_valid = 1'b0;
    next_hold_item  = picked[0];
    if (pick_count >= 2'd2) begin
      body_push       = 1'b1;
      next_hold_valid = (pick_count == 2'd3);
      next_hold_item  = picked[2];
    end else if (pick_count == 2'd1) begin
      body_push       = step_end;
      body_word       = {32'b0, picked[0]};
      next_hold_valid = !step_end;
    end

    // Row kinds shift in from the top, so row r ends at bits [2r+1:2r]
    next_kinds = kinds;
    if (step_has_rows)
      next_kinds = {step_kinds, kinds[31:2*ROWS_PER_STEP]};
  end

  assign trailer_push  = step_take && step_end;
  assign trailer_entry = {bin_words + 4'(body_push), next_kinds};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
      bin_words  <= '0;
    end else if (step_take) begin
      hold_valid <= next_hold_valid;
      bin_words  <= step_end ? '0 : bin_words + 4'(body_push);
    end
  end

  logic take_clock;

  cell_clock_gate u_take_gate (
    .clock       (core_clk),
    .enable      (step_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (take_clock)
  );

  always_ff @(posedge take_clock) begin
    hold_item <= next_hold_item;
    kinds     <= next_kinds;
  end

  // --------------------------------------------------------------------------
  // Payload and trailer queues
  // --------------------------------------------------------------------------
  logic [BODY_DEPTH-1:0][63:0]       body;
  logic [1:0]                        body_write_index;
  logic [1:0]                        body_read_index;
  logic [2:0]                        body_count;
  logic                              body_pop;
  logic                              body_write;

  logic [TRAILER_DEPTH-1:0][35:0]    trailers;
  logic                              trailer_write_index;
  logic                              trailer_read_index;
  logic [1:0]                        trailer_count;
  logic                              trailer_pop;
  logic [35:0]                       trailer_head;

  logic body_ready;
  logic trailer_ready;

  assign body_write    = step_take && body_push;
  assign body_ready    = (body_count != 3'(BODY_DEPTH));
  assign trailer_ready = (trailer_count != 2'(TRAILER_DEPTH));
  assign step_ready    = body_ready && trailer_ready;
  assign trailer_head = trailers[trailer_read_index];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      body_write_index    <= '0;
      body_read_index     <= '0;
      body_count          <= '0;
      trailer_write_index <= 1'b0;
      trailer_read_index  <= 1'b0;
      trailer_count       <= '0;
    end else begin
      if (body_write)
        body_write_index <= body_write_index + 1'b1;
      if (body_pop)
        body_read_index <= body_read_index + 1'b1;
      body_count <= body_count + 3'(body_write) - 3'(body_pop);
      if (trailer_push)
        trailer_write_index <= !trailer_write_index;
      if (trailer_pop)
        trailer_read_index <= !trailer_read_index;
      trailer_count <= trailer_count + 2'(trailer_push) - 2'(trailer_pop);
    end
  end

  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic        entry_clock;
    logic [63:0] stored;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((body_write && (body_write_index == 2'(i))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= body_word;
    end

    assign body[i] = stored;
  end

  for (genvar i = 0; i < TRAILER_DEPTH; i++) begin : g_trailer
    logic        entry_clock;
    logic [35:0] stored;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((trailer_push && (trailer_write_index == 1'(i))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= trailer_entry;
    end

    assign trailers[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Segment sequence
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PACK_IDLE,
    PACK_HEADER,
    PACK_BODY,
    PACK_MARKER
  } pack_state_t;

  pack_state_t state;
  logic [47:0] current_job;
  logic [15:0] primitive_id;
  logic [4:0]  bin_x;
  logic [3:0]  bin_y;
  logic [4:0]  restart_x;
  logic [4:0]  final_x;
  logic [3:0]  final_y;
  logic [3:0]  sent_words;
  logic        at_last_bin_x;
  logic        at_last_bin_y;
  logic        trailer_due;
  logic        has_credit;
  logic        send;
  logic [63:0] word;
  logic        word_last;

  assign at_last_bin_x = ({1'b0, bin_x} + 6'd4) > {1'b0, final_x};
  assign at_last_bin_y = ({1'b0, bin_y} + 5'd2) > {1'b0, final_y};
  assign trailer_due   = (trailer_count != '0) && (trailer_head[35:32] == sent_words);
  assign job_pop       = (state == PACK_IDLE) && (job_count != '0);

  always_comb begin
    send        = 1'b0;
    word        = '0;
    word_last   = 1'b0;
    body_pop    = 1'b0;
    trailer_pop = 1'b0;
    case (state)
      PACK_HEADER: begin
        send        = has_credit;
        word[15:0]  = primitive_id;
        word[20:16] = bin_x;
        word[24:21] = bin_y;
      end
      PACK_BODY: begin
        if (trailer_due) begin
          send        = has_credit;
          word[31:0]  = trailer_head[31:0];
          word_last   = 1'b1;
          trailer_pop = has_credit;
        end else if (body_count != '0) begin
          send     = has_credit;
          word     = body[body_read_index];
          body_pop = has_credit;
        end
      end
      PACK_MARKER: begin
        send        = has_credit;
        word[63]    = 1'b1;
        word[62:59] = current_job[47:44];
        word[43:0]  = current_job[43:0];
        word_last   = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= PACK_IDLE;
    end else begin
      case (state)
        PACK_IDLE: begin
          if (job_pop)
            state <= job_head[48] ? PACK_MARKER : PACK_HEADER;
        end
        PACK_HEADER: begin
          if (send)
            state <= PACK_BODY;
        end
        PACK_BODY: begin
          if (trailer_pop)
            state <= (at_last_bin_x && at_last_bin_y) ? PACK_IDLE : PACK_HEADER;
        end
        default: begin
          if (send)
            state <= PACK_IDLE;
        end
      endcase
    end
  end

  // The job in progress is held whole, and its primitive fields are read
  // from it. The bin position moves on as each trailer leaves.
  logic job_clock;
  logic position_clock;

  cell_clock_gate u_job_gate (
    .clock       (core_clk),
    .enable      (job_pop || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (job_clock)
  );

  cell_clock_gate u_position_gate (
    .clock       (core_clk),
    .enable      (job_pop || trailer_pop || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge job_clock) begin
    current_job <= job_head[47:0];
  end

  assign primitive_id = current_job[15:0];
  assign restart_x    = current_job[20:16];
  assign final_x      = current_job[29:25];
  assign final_y      = current_job[33:30];

  always_ff @(posedge position_clock) begin
    if (job_pop) begin
      bin_x <= job_head[20:16];
      bin_y <= job_head[24:21];
    end else if (!at_last_bin_x) begin
      bin_x <= bin_x + 5'd4;
    end else begin
      bin_x <= restart_x;
      bin_y <= bin_y + 4'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state == PACK_HEADER) && send)
      sent_words <= '0;
    else if (body_pop)
      sent_words <= sent_words + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Credits and output register
  // --------------------------------------------------------------------------
  logic       credit_pulse;
  logic [8:0] credits;

  assign has_credit = (credits != '0);

  always_ff @(posedge core_clk) begin
    if (!port_rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= rec_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      credits <= '0;
    else
      credits <= credits + 9'(credit_pulse) - 9'(send);
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
    end else begin
      rec_valid <= send;
      rec_last  <= send && word_last;
    end
  end

  // rec_data is zero whenever rec_valid is low, so its gate opens only to
  // load a word or to clear the last one. The port's reset arrives late and
  // is left out of the enable, because with the gate shut the register
  // already holds zero.
  logic output_clock;

  cell_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (send || rec_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!port_rst_n || !core_rst_n)
      rec_data <= '0;
    else
      rec_data <= send ? word : '0;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The packer keeps to the columns of its first bin, mod 4, so its
  // last-bin flag, read as a trailer leaves, compares only those
  pack_column: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    trailer_pop |-> bin_x[1:0] == restart_x[1:0]);
`endif

endmodule
