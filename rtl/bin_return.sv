// ============================================================================
// bin_return.sv    Record stream and credit pipelines
// ============================================================================

module bin_return (
  input  logic                core_clk,
  input  logic                core_reset_n,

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
  // that drives the write buffer's SRAM pins.
  logic [7:0]       arm_valid;
  logic [7:0][63:0] arm_data;
  logic [7:0]       arm_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      arm_valid    <= '0;
      record_valid <= '0;
    end else begin
      arm_valid    <= rec_valid;
      record_valid <= arm_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arm_data    <= rec_data;
    arm_last    <= rec_last;
    record_data <= arm_data;
    record_last <= arm_last;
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
