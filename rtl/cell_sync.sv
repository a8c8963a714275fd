// ============================================================================
// cell_sync.sv    Two-flop synchronizer
// ============================================================================

module cell_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_q <= '0;
      sync_q    <= '0;
    end else begin
      capture_q <= d;
      sync_q    <= capture_q;
    end
  end

  assign q = sync_q;

endmodule
