// ============================================================================
// tile_evaluators.sv    Edge sign tests for one block of samples
// ============================================================================

module tile_evaluators #(
  parameter int ROWS       = 4,
  parameter int GROUP_ROWS = 4
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  input  logic                                   offsets_load,
  input  logic [2:0][GROUP_ROWS-1:0][7:0][29:0]  offsets_next,

  input  logic                                   block_phase,
  input  logic [2:0][39:0]                       block_origin,
  output logic [ROWS*8-1:0]                      coverage
);

  // --------------------------------------------------------------------------
  // Offsets of the primitive being walked
  // --------------------------------------------------------------------------
  logic                                  offsets_clock;
  logic [2:0][GROUP_ROWS-1:0][7:0][29:0] offsets;

  cell_clock_gate u_offsets_gate (
    .clock       (core_clk),
    .enable      (offsets_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (offsets_clock)
  );

  always_ff @(posedge offsets_clock) begin
    offsets <= offsets_next;
  end

  // --------------------------------------------------------------------------
  // Sign tests
  // --------------------------------------------------------------------------
  // An offset is below 2^29 in size, so only the carry out of the low 30 bits
  // of origin plus offset reaches the high bits of the origin. The sum is
  // negative when high + carry - offset sign is below zero, which flags on
  // the high bits decide once for every evaluator.
  logic [2:0] high_zero;
  logic [2:0] high_minus_one;
  logic [2:0] high_below;

  for (genvar e = 0; e < 3; e++) begin : g_high
    logic [9:0] high;

    assign high              = block_origin[e][39:30];
    assign high_zero[e]      = (high == '0);
    assign high_minus_one[e] = (high == '1);
    assign high_below[e]     = high[9] && !high_minus_one[e];
  end

  for (genvar dy = 0; dy < ROWS; dy++) begin : g_row
    for (genvar dx = 0; dx < 8; dx++) begin : g_column
      logic [2:0] passes;

      for (genvar e = 0; e < 3; e++) begin : g_edge
        logic [29:0] offset;
        logic        carry;
        logic        step_down;
        logic        step_up;
        logic        negative;

        if (ROWS == 4) begin : g_fixed
          assign offset = offsets[e][dy][dx];
        end else begin : g_phased
          assign offset = block_phase ? offsets[e][dy + 2][dx] : offsets[e][dy][dx];
        end

        assign carry     = (block_origin[e][29:0] > ~offset);
        assign step_down = !carry && offset[29];
        assign step_up   = carry && !offset[29];
        assign negative  = high_below[e] || (high_zero[e] && step_down) || (high_minus_one[e] && !step_up);
        assign passes[e] = !negative;
      end

      assign coverage[8*dy + dx] = &passes;
    end
  end

endmodule
