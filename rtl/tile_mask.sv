// ============================================================================
// tile_mask.sv    Double-buffered coverage mask of a bin
// ============================================================================

module tile_mask #(
  parameter int ROWS          = 4,
  parameter int BLOCKS        = 16,
  parameter int ROWS_PER_STEP = 1
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  input  logic                             block_valid,
  input  logic                             walk_advance,
  input  logic [ROWS*8-1:0]                coverage,
  output logic                             writable,

  output logic                             read_ready,
  input  logic [3:0]                       read_step,
  input  logic                             read_release,
  output logic [ROWS_PER_STEP-1:0][31:0]   read_rows
);

  localparam int COUNT_BITS = $clog2(BLOCKS);

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------
  logic                  fill_bank;
  logic                  read_bank;
  logic [1:0]            full;
  logic [COUNT_BITS-1:0] fill_count;
  logic                  write;
  logic                  bin_complete;

  // A bank can be refilled in the cycle in which its last row is read
  assign writable     = !full[fill_bank] || (read_release && (read_bank == fill_bank));
  assign write        = block_valid && walk_advance;
  assign bin_complete = write && (fill_count == COUNT_BITS'(BLOCKS - 1));
  assign read_ready   = full[read_bank];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_bank  <= 1'b0;
      read_bank  <= 1'b0;
      full       <= '0;
      fill_count <= '0;
    end else begin
      if (write)
        fill_count <= bin_complete ? '0 : fill_count + 1'b1;
      if (bin_complete)
        fill_bank <= !fill_bank;
      if (read_release)
        read_bank <= !read_bank;
      for (int b = 0; b < 2; b++) begin
        if (bin_complete && (fill_bank == 1'(b)))
          full[b] <= 1'b1;
        else if (read_release && (read_bank == 1'(b)))
          full[b] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Block k of a bin is written to slot k, each slot behind its own gate.
  // The slot gates hang below one gate that opens on a write, so that their
  // clock pins are still while the walk waits.
  logic                   write_clock;
  logic [1:0][15:0][31:0] bank_rows;

  cell_clock_gate u_write_gate (
    .clock       (core_clk),
    .enable      (write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BLOCKS-1:0][ROWS*8-1:0] slots;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_slot
      logic              slot_clock;
      logic [ROWS*8-1:0] stored;

      cell_clock_gate u_gate (
        .clock       (write_clock),
        .enable      (((fill_bank == 1'(b)) && (fill_count == COUNT_BITS'(k))) || !core_rst_n),
        .test_enable (scan_en),
        .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= coverage;
      end

      assign slots[k] = stored;
    end

    for (genvar r = 0; r < 16; r++) begin : g_row
      for (genvar c = 0; c < 32; c++) begin : g_column
        assign bank_rows[b][r][c] = slots[4*(r / ROWS) + c / 8][8*(r % ROWS) + c % 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < ROWS_PER_STEP; i++) begin : g_read
    logic [3:0] row;

    assign row          = 4'(ROWS_PER_STEP * read_step + i);
    assign read_rows[i] = bank_rows[read_bank][row];
  end

endmodule
