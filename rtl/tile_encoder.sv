// ============================================================================
// tile_encoder.sv    Row classifier and run finder
// ============================================================================

module tile_encoder #(
  parameter int ROWS_PER_STEP = 1
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  input  logic                                 read_ready,
  output logic [3:0]                           read_step,
  output logic                                 read_release,
  input  logic [ROWS_PER_STEP-1:0][31:0]       read_rows,

  output logic                                 step_valid,
  output logic                                 step_has_rows,
  output logic                                 step_end,
  output logic [ROWS_PER_STEP-1:0][1:0]        step_kinds,
  output logic [ROWS_PER_STEP-1:0][31:0]       step_items,
  input  logic                                 step_ready
);

  localparam int  STEPS      = 16 / ROWS_PER_STEP;
  localparam bit  TAIL_STEP  = (ROWS_PER_STEP > 1);

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_FULL  = 2'd1;
  localparam logic [1:0] KIND_RUNS  = 2'd2;
  localparam logic [1:0] KIND_RAW   = 2'd3;

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------
  // Every covered sample is numbered by the runs that start at or before it,
  // saturating at four, in a five-level prefix. Run j then starts at the start
  // numbered j + 1 and ends at the end numbered j + 1.
  function automatic logic [2:0] saturated_sum(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum > 4'd4) ? 3'd4 : sum[2:0];
  endfunction

  function automatic logic [33:0] classify(input logic [31:0] row);
    logic [31:0]       starts;
    logic [31:0]       ends;
    logic [31:0][2:0]  rank;
    logic [2:0][4:0]   first;
    logic [2:0][4:0]   last;
    logic [2:0]        runs;
    logic [1:0]        kind;
    logic [31:0]       item;

    starts = row & ~{row[30:0], 1'b0};
    ends   = row & ~{1'b0, row[31:1]};

    for (int c = 0; c < 32; c++) begin
      rank[c] = {2'b0, starts[c]};
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int c = 31; c >= span; c--) begin
        rank[c] = saturated_sum(rank[c], rank[c - span]);
      end
    end
    runs = rank[31];

    first = '0;
    last  = '0;
    for (int j = 0; j < 3; j++) begin
      for (int c = 0; c < 32; c++) begin
        if (starts[c] && (rank[c] == 3'(j + 1)))
          first[j] = first[j] | 5'(c);
        if (ends[c] && (rank[c] == 3'(j + 1)))
          last[j] = last[j] | 5'(c);
      end
    end

    if (row == '0)
      kind = KIND_EMPTY;
    else if (row == '1)
      kind = KIND_FULL;
    else if (runs < 3'd4)
      kind = KIND_RUNS;
    else
      kind = KIND_RAW;

    if (kind == KIND_RAW)
      item = row;
    else if (kind == KIND_RUNS)
      item = {runs[1:0], last[2], first[2], last[1], first[1], last[0], first[0]};
    else
      item = '0;

    return {kind, item};
  endfunction

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------
  logic                             row_valid;
  logic                             row_has_rows;
  logic                             row_end;
  logic [ROWS_PER_STEP-1:0][31:0]   rows;
  logic                             tail_pending;
  logic                             step_free;
  logic                             row_free;
  logic                             read;
  logic                             tail;

  assign step_free    = !step_valid || step_ready;
  assign row_free     = !row_valid || step_free;
  assign read         = row_free && read_ready && !tail_pending;
  assign tail         = row_free && tail_pending;
  assign read_release = read && (read_step == 4'(STEPS - 1));

  // With two rows a step, the last step of a bin can leave an item over, so
  // an extra step without rows closes the bin.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_step    <= '0;
      tail_pending <= 1'b0;
    end else begin
      if (read)
        read_step <= read_release ? '0 : read_step + 1'b1;
      if (TAIL_STEP && read_release)
        tail_pending <= 1'b1;
      else if (tail)
        tail_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  // The row and step registers load only with a valid row, so the classifier
  // holds its inputs while the mask fills or the packer stalls.
  logic row_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
    end else if (row_free) begin
      row_valid <= read || tail;
    end
  end

  cell_clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (read || tail || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    rows         <= read_rows;
    row_has_rows <= !tail;
    row_end      <= tail || (!TAIL_STEP && read_release);
  end

  // --------------------------------------------------------------------------
  // Step register
  // --------------------------------------------------------------------------
  logic step_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_valid <= 1'b0;
    end else if (step_free) begin
      step_valid <= row_valid;
    end
  end

  cell_clock_gate u_step_gate (
    .clock       (core_clk),
    .enable      ((step_free && row_valid) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (step_clock)
  );

  for (genvar i = 0; i < ROWS_PER_STEP; i++) begin : g_classify
    logic [33:0] result;

    assign result = classify(rows[i]);

    always_ff @(posedge step_clock) begin
      step_kinds[i] <= result[33:32];
      step_items[i] <= result[31:0];
    end
  end

  always_ff @(posedge step_clock) begin
    step_has_rows <= row_has_rows;
    step_end      <= row_end;
  end

endmodule
