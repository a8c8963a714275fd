// ============================================================================
// reset_check_tile_tb.sv    Control outputs of the tile netlist through reset
// ============================================================================

module reset_check_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The reset port register, then the output registers
  localparam int SETTLE = 2;

  localparam int HOLD    = 16;
  localparam int IDLE    = 400;
  localparam int WINDOWS = 4;

  localparam realtime CORE_PERIOD = 0.9434ns;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic core_clk = 1'b0;

  initial begin
    #0.1ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // ==========================================================================
  // Netlist
  // ==========================================================================

  logic        core_rst_n = 1'b0;
  logic        bc_credit;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  wire  [7:0]  scan_out;

  bin_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_id    (3'd0),
    .bc_valid   (1'b0),
    .bc_data    (256'd0),
    .bc_credit  (bc_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_credit (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int window = 0;

  reset_monitor #(.NAME("bc_credit"), .CLOCK("core_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_bc_credit (.clock(core_clk), .value(bc_credit), .window(window));
  reset_monitor #(.NAME("rec_valid"), .CLOCK("core_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_rec_valid (.clock(core_clk), .value(rec_valid), .window(window));
  reset_monitor #(.NAME("rec_last"), .CLOCK("core_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_rec_last (.clock(core_clk), .value(rec_last), .window(window));

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit passed;

    for (int pulse = 0; pulse < 2; pulse++) begin
      core_rst_n = 1'b0;
      repeat (HOLD) @(posedge core_clk);
      #0.3ns;
      window += 1;
      core_rst_n = 1'b1;
      repeat (IDLE) @(posedge core_clk);
      #0.3ns;
      window += pulse == 0;
    end

    $display("reset_check: unknown of checked cycles of each window, from cycle %0d", SETTLE);
    $display("%s", u_bc_credit.heading('{"reset", "after", "reset", "after"}));
    passed = u_bc_credit.report();
    passed &= u_rec_valid.report();
    passed &= u_rec_last.report();

    if (!passed) begin
      $display("reset_check: FAIL, a control output of the bin_tile netlist is unknown");
      $fatal(1);
    end
    $display("reset_check: PASS, 3 control outputs of the bin_tile netlist known through reset");
    $finish;
  end

endmodule
