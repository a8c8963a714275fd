// ============================================================================
// bin_return.sv    Record stream and credit pipelines
// ============================================================================

module bin_return (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  // Tiles
  input  logic [7:0]          rec_valid,
  input  logic [7:0][63:0]    rec_data,
  input  logic [7:0]          rec_last,
  output logic [7:0]          rec_credit,

  // Write buffers
  output logic [7:0]          record_valid,
  output logic [7:0][63:0]    record_data,
  output logic [7:0]          record_last,
  input  logic [7:0]          record_credit
);

  // Records
  // An arm register in the channel beside each tile, then the hub register
  // that drives the write buffer's SRAM pins. Each word register loads only
  // with a valid word, and the buffer reads record_data and record_last only
  // with record_valid.
  logic [7:0] arm_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      arm_valid    <= '0;
      record_valid <= '0;
    end else begin
      arm_valid    <= rec_valid;
      record_valid <= arm_valid;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_lane
    logic        arm_clock;
    logic        hub_clock;
    logic [63:0] arm_data;
    logic        arm_last;
    logic [63:0] hub_data;
    logic        hub_last;

    cell_clock_gate u_arm_gate (
      .clock       (core_clk),
      .enable      (rec_valid[tile]),
      .test_enable (scan_en),
      .gated_clock (arm_clock)
    );

    cell_clock_gate u_hub_gate (
      .clock       (core_clk),
      .enable      (arm_valid[tile]),
      .test_enable (scan_en),
      .gated_clock (hub_clock)
    );

    always_ff @(posedge arm_clock) begin
      arm_data <= rec_data[tile];
      arm_last <= rec_last[tile];
    end

    always_ff @(posedge hub_clock) begin
      hub_data <= arm_data;
      hub_last <= arm_last;
    end

    assign record_data[tile] = hub_data;
    assign record_last[tile] = hub_last;
  end

  // Credits
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rec_credit <= '0;
    end else begin
      rec_credit <= record_credit;
    end
  end

endmodule
