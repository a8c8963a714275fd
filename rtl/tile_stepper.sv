// ============================================================================
// tile_stepper.sv    Bin and block walk with edge values at block origins
// ============================================================================

module tile_stepper #(
  parameter int ROWS       = 4,
  parameter int BLOCK_ROWS = 4
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             setup_ready,
  output logic             setup_take,
  input  logic [2:0][39:0] first_origin,
  input  logic [2:0][23:0] coef_a,
  input  logic [2:0][23:0] coef_b,
  input  logic [4:0]       first_x,
  input  logic [3:0]       first_y,
  input  logic [4:0]       last_x,
  input  logic [3:0]       last_y,

  input  logic             mask_writable,
  output logic             walk_advance,
  output logic             block_valid,
  output logic             block_phase,
  output logic [2:0][39:0] block_origin
);

  localparam int ROW_BITS = (BLOCK_ROWS > 1) ? $clog2(BLOCK_ROWS) : 1;

  // Block origins sit on the group of four sample rows that holds the block's
  // first row, so the offset table always starts at a pattern row of 0. The
  // phase is set when the block starts two rows into its group.
  localparam int PHASE_AFTER_ZERO = ROWS % 4;
  localparam int PHASE_AFTER_TWO  = (ROWS + 2) % 4;
  localparam int ROWS_AFTER_ZERO  = ROWS - PHASE_AFTER_ZERO;
  localparam int ROWS_AFTER_TWO   = ROWS + 2 - PHASE_AFTER_TWO;

  // --------------------------------------------------------------------------
  // Walk position
  // --------------------------------------------------------------------------
  // The flags that choose the next step are decoded with the position that
  // they describe and registered beside it, to keep them off the adder path.
  logic                valid;
  logic                phase;
  logic [1:0]          block_x;
  logic [ROW_BITS-1:0] block_row;
  logic [4:0]          bin_x;
  logic [3:0]          bin_y;
  logic [4:0]          restart_x;
  logic [4:0]          final_x;
  logic [3:0]          final_y;
  logic                at_last_column;
  logic                at_last_row;
  logic                at_last_bin_x;
  logic                at_last_bin_y;

  logic step_column;
  logic step_row;
  logic step_bin;
  logic step_bin_row;
  logic primitive_done;
  logic wants_primitive;
  logic next_phase;

  assign step_column    = !at_last_column;
  assign step_row       = at_last_column && !at_last_row;
  assign step_bin       = at_last_column && at_last_row && !at_last_bin_x;
  assign step_bin_row   = at_last_column && at_last_row && at_last_bin_x && !at_last_bin_y;
  assign primitive_done = at_last_column && at_last_row && at_last_bin_x && at_last_bin_y;

  assign wants_primitive = !valid || primitive_done;
  assign walk_advance    = !valid || mask_writable;
  assign setup_take      = walk_advance && wants_primitive && setup_ready;

  assign next_phase = phase ? (PHASE_AFTER_TWO != 0) : (PHASE_AFTER_ZERO != 0);

  logic                next_block_phase;
  logic [1:0]          next_block_x;
  logic [ROW_BITS-1:0] next_block_row;
  logic [4:0]          next_bin_x;
  logic [3:0]          next_bin_y;
  logic [4:0]          next_final_x;
  logic [3:0]          next_final_y;

  always_comb begin
    next_block_phase = 1'b0;
    next_block_x     = '0;
    next_block_row   = '0;
    next_bin_x       = bin_x;
    next_bin_y       = bin_y;
    next_final_x     = final_x;
    next_final_y     = final_y;
    if (wants_primitive) begin
      next_bin_x   = first_x;
      next_bin_y   = first_y;
      next_final_x = last_x;
      next_final_y = last_y;
    end else if (step_column) begin
      next_block_phase = phase;
      next_block_x     = block_x + 1'b1;
      next_block_row   = block_row;
    end else if (step_row) begin
      next_block_phase = next_phase;
      next_block_row   = block_row + 1'b1;
    end else if (step_bin) begin
      next_bin_x = bin_x + 5'd4;
    end else begin
      next_bin_x = restart_x;
      next_bin_y = bin_y + 4'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic block_enable;
  logic row_enable;
  logic bin_enable;
  logic bin_row_enable;
  logic block_clock;
  logic row_clock;
  logic bin_clock;
  logic bin_row_clock;
  logic primitive_clock;

  assign block_enable   = walk_advance && (valid || setup_ready);
  assign row_enable     = walk_advance && valid && !step_column && !primitive_done;
  assign bin_enable     = walk_advance && valid && (step_bin || step_bin_row);
  assign bin_row_enable = walk_advance && valid && step_bin_row;

  cell_clock_gate u_block_gate (
    .clock       (core_clk),
    .enable      (block_enable || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (block_clock)
  );

  cell_clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (row_enable || setup_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  cell_clock_gate u_bin_gate (
    .clock       (core_clk),
    .enable      (bin_enable || setup_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (bin_clock)
  );

  cell_clock_gate u_bin_row_gate (
    .clock       (core_clk),
    .enable      (bin_row_enable || setup_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (bin_row_clock)
  );

  cell_clock_gate u_primitive_gate (
    .clock       (core_clk),
    .enable      (setup_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (primitive_clock)
  );

  // --------------------------------------------------------------------------
  // Position registers
  // --------------------------------------------------------------------------
  always_ff @(posedge block_clock) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
    end else if (wants_primitive) begin
      valid <= setup_ready;
    end
  end

  // Each part of the position loads with the gate of the step that changes
  // it. A primitive that ends with no other ready leaves valid low, and the
  // position is not read until the next one loads it.
  always_ff @(posedge block_clock) begin
    block_x        <= next_block_x;
    at_last_column <= (next_block_x == 2'd3);
  end

  always_ff @(posedge row_clock) begin
    phase       <= next_block_phase;
    block_row   <= next_block_row;
    at_last_row <= (next_block_row == ROW_BITS'(BLOCK_ROWS - 1));
  end

  always_ff @(posedge bin_clock) begin
    bin_x         <= next_bin_x;
    bin_y         <= next_bin_y;
    at_last_bin_x <= ({1'b0, next_bin_x} + 6'd4) > {1'b0, next_final_x};
    at_last_bin_y <= ({1'b0, next_bin_y} + 5'd2) > {1'b0, next_final_y};
  end

  always_ff @(posedge primitive_clock) begin
    restart_x <= first_x;
    final_x   <= last_x;
    final_y   <= last_y;
  end

  // --------------------------------------------------------------------------
  // Edge values
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [23:0] a;
    logic signed [23:0] b;
    logic signed [39:0] origin;
    logic signed [39:0] row_origin;
    logic signed [39:0] bin_origin;
    logic signed [39:0] bin_row_origin;
    logic signed [39:0] a_wide;
    logic signed [39:0] b_wide;
    logic signed [39:0] row_delta;
    logic signed [39:0] base;
    logic signed [39:0] delta;
    logic signed [39:0] stepped;
    logic signed [39:0] next_origin;

    always_ff @(posedge primitive_clock) begin
      a <= coef_a[e];
      b <= coef_b[e];
    end

    assign a_wide    = 40'(a);
    assign b_wide    = 40'(b);
    assign row_delta = phase ? b_wide * 40'sd4 * 40'(ROWS_AFTER_TWO) : b_wide * 40'sd4 * 40'(ROWS_AFTER_ZERO);

    // One add a block: 32A across a block, the row step down a block row,
    // 512A to the next owned bin and 128B to the next owned row of bins
    always_comb begin
      if (step_column) begin
        base  = origin;
        delta = a_wide * 40'sd32;
      end else if (step_row) begin
        base  = row_origin;
        delta = row_delta;
      end else if (step_bin) begin
        base  = bin_origin;
        delta = a_wide * 40'sd512;
      end else begin
        base  = bin_row_origin;
        delta = b_wide * 40'sd128;
      end
    end

    assign stepped     = base + delta;
    assign next_origin = wants_primitive ? signed'(first_origin[e]) : stepped;

    always_ff @(posedge block_clock) begin
      origin <= next_origin;
    end

    always_ff @(posedge row_clock) begin
      row_origin <= next_origin;
    end

    always_ff @(posedge bin_clock) begin
      bin_origin <= next_origin;
    end

    always_ff @(posedge bin_row_clock) begin
      bin_row_origin <= next_origin;
    end

    assign block_origin[e] = origin;
  end

  assign block_valid = valid;
  assign block_phase = phase;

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

  // The walk keeps to the columns of its first bin, mod 4, so its last-bin
  // flag compares only those with the last column
  walk_column: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    valid |-> bin_x[1:0] == restart_x[1:0]);
`endif

endmodule
