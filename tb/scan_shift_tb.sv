// ============================================================================
// scan_shift_tb.sv    Scan shift of the tile or top netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 8;
`endif

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  logic clock = 1'b0;

  always #5 clock = ~clock;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Both clocks shift together, because no chain mixes them
  bin_top dut (
    .core_clk      (clock),
    .axi_clk       (clock),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .prim_valid    (1'b0),
    .prim_data     (256'd0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bin_tile dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .tile_id    (3'd0),
    .bc_valid   (1'b0),
    .bc_data    (256'd0),
    .rec_credit (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  // One line of +stimulus a cycle. The outputs of a cycle are written to
  // +outputs before its inputs are applied, so a chain of n flops returns
  // the bits of line k in line k + n.

  initial begin
    string             stimulus_name;
    string             outputs_name;
    int                stimulus;
    int                outputs;
    int                cycles;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("outputs=%s", outputs_name)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +outputs= are required");
    end
    stimulus = $fopen(stimulus_name, "r");
    outputs  = $fopen(outputs_name, "w");
    if (stimulus == 0 || outputs == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_name, outputs_name);
    end

    cycles = 0;
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      @(negedge clock);
      $fdisplay(outputs, "%b", scan_out);
      scan_in = bits;
      cycles++;
    end

    $fdisplay(outputs, "end %0d", cycles);
    $fclose(outputs);
    $fclose(stimulus);
    $display("scan_shift_tb: %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
