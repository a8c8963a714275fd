// ============================================================================
// bin_tile.sv    Rasterizer tile
// ============================================================================

module bin_tile #(
  parameter int EVALUATORS = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   tile_id,

  input  logic         bc_valid,
  input  logic [255:0] bc_data,
  output logic         bc_credit,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  input  logic         rec_credit,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // A block is 8 samples wide and ROWS tall. At 48 evaluators the last block
  // row of a bin reaches two rows past it, and those samples are not read.
  localparam int ROWS          = EVALUATORS / 8;
  localparam int BLOCK_ROWS    = (16 + ROWS - 1) / ROWS;
  localparam int BLOCKS        = 4 * BLOCK_ROWS;
  localparam int GROUP_ROWS    = (ROWS > 4) ? 8 : 4;
  localparam int ROWS_PER_STEP = (ROWS > 4) ? 2 : 1;
  localparam int JOB_BITS      = 49;

  // --------------------------------------------------------------------------
  // Reset and tile number
  // --------------------------------------------------------------------------
  // The reset is registered at its pin like every other input, so the whole
  // cycle is left for its tree. The port registers take the port's reset as
  // well, so that no transfer is made in the cycle in which the port's reset
  // is low and none is missed in the first cycle after it.
  logic       reset_n;
  logic [2:0] tile_number;

  always_ff @(posedge core_clk) begin
    reset_n     <= core_rst_n;
    tile_number <= tile_id;
  end

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------
  logic         packet_valid;
  logic [255:0] packet;
  logic         packet_accept;
  logic         pattern_busy;
  logic [4:0]   grid_last_x;
  logic [3:0]   grid_last_y;
  logic [127:0] pattern;

  tile_input u_input (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_credit     (bc_credit),
    .packet_valid  (packet_valid),
    .packet        (packet),
    .packet_accept (packet_accept),
    .pattern_busy  (pattern_busy),
    .grid_last_x   (grid_last_x),
    .grid_last_y   (grid_last_y),
    .pattern       (pattern)
  );

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------
  logic                                  job_valid;
  logic                                  job_offer;
  logic [JOB_BITS-1:0]                   job;
  logic                                  job_ready;
  logic                                  setup_ready;
  logic                                  setup_take;
  logic [2:0][39:0]                      first_origin;
  logic [2:0][23:0]                      coef_a;
  logic [2:0][23:0]                      coef_b;
  logic [4:0]                            first_x;
  logic [3:0]                            first_y;
  logic [4:0]                            last_x;
  logic [3:0]                            last_y;
  logic [2:0][GROUP_ROWS-1:0][7:0][29:0] offsets;

  tile_setup #(
    .GROUP_ROWS (GROUP_ROWS),
    .JOB_BITS   (JOB_BITS)
  ) u_setup (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .tile_id       (tile_number),
    .packet_valid  (packet_valid),
    .packet        (packet),
    .packet_accept (packet_accept),
    .grid_last_x   (grid_last_x),
    .grid_last_y   (grid_last_y),
    .pattern       (pattern),
    .pattern_busy  (pattern_busy),
    .job_valid     (job_valid),
    .job_offer     (job_offer),
    .job           (job),
    .job_ready     (job_ready),
    .setup_ready   (setup_ready),
    .setup_take    (setup_take),
    .first_origin  (first_origin),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .first_x       (first_x),
    .first_y       (first_y),
    .last_x        (last_x),
    .last_y        (last_y),
    .offsets       (offsets)
  );

  // --------------------------------------------------------------------------
  // Walk and evaluation
  // --------------------------------------------------------------------------
  logic             mask_writable;
  logic             walk_advance;
  logic             block_valid;
  logic             block_phase;
  logic [2:0][39:0] block_origin;
  logic [ROWS*8-1:0] coverage;

  tile_stepper #(
    .ROWS       (ROWS),
    .BLOCK_ROWS (BLOCK_ROWS)
  ) u_stepper (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .setup_ready   (setup_ready),
    .setup_take    (setup_take),
    .first_origin  (first_origin),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .first_x       (first_x),
    .first_y       (first_y),
    .last_x        (last_x),
    .last_y        (last_y),
    .mask_writable (mask_writable),
    .walk_advance  (walk_advance),
    .block_valid   (block_valid),
    .block_phase   (block_phase),
    .block_origin  (block_origin)
  );

  tile_evaluators #(
    .ROWS       (ROWS),
    .GROUP_ROWS (GROUP_ROWS)
  ) u_evaluators (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scan_en      (scan_en),
    .offsets_load (setup_take),
    .offsets_next (offsets),
    .block_phase  (block_phase),
    .block_origin (block_origin),
    .coverage     (coverage)
  );

  // --------------------------------------------------------------------------
  // Mask and encoding
  // --------------------------------------------------------------------------
  logic                                read_ready;
  logic [3:0]                          read_step;
  logic                                read_release;
  logic [ROWS_PER_STEP-1:0][31:0]      read_rows;
  logic                                step_valid;
  logic                                step_has_rows;
  logic                                step_end;
  logic [ROWS_PER_STEP-1:0][1:0]       step_kinds;
  logic [ROWS_PER_STEP-1:0][31:0]      step_items;
  logic                                step_ready;

  tile_mask #(
    .ROWS          (ROWS),
    .BLOCKS        (BLOCKS),
    .ROWS_PER_STEP (ROWS_PER_STEP)
  ) u_mask (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .walk_advance (walk_advance),
    .coverage     (coverage),
    .writable     (mask_writable),
    .read_ready   (read_ready),
    .read_step    (read_step),
    .read_release (read_release),
    .read_rows    (read_rows)
  );

  tile_encoder #(
    .ROWS_PER_STEP (ROWS_PER_STEP)
  ) u_encoder (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .scan_en       (scan_en),
    .read_ready    (read_ready),
    .read_step     (read_step),
    .read_release  (read_release),
    .read_rows     (read_rows),
    .step_valid    (step_valid),
    .step_has_rows (step_has_rows),
    .step_end      (step_end),
    .step_kinds    (step_kinds),
    .step_items    (step_items),
    .step_ready    (step_ready)
  );

  // --------------------------------------------------------------------------
  // Record stream
  // --------------------------------------------------------------------------
  tile_packer #(
    .ROWS_PER_STEP (ROWS_PER_STEP),
    .JOB_BITS      (JOB_BITS)
  ) u_packer (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_offer     (job_offer),
    .job           (job),
    .job_ready     (job_ready),
    .step_valid    (step_valid),
    .step_has_rows (step_has_rows),
    .step_end      (step_end),
    .step_kinds    (step_kinds),
    .step_items    (step_items),
    .step_ready    (step_ready),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_credit    (rec_credit)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
