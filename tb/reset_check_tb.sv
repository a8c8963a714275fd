// ============================================================================
// reset_check_tb.sv    Control outputs of bin_top known through resets
// ============================================================================

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs are checked from the edge after the synchronizer's two flops
  localparam int SETTLE = 2;

  // Reset length and the idle time after each release, in core cycles
  localparam int HOLD = 16;
  localparam int IDLE = 400;

  // Windows: in reset and after release, for both resets, core alone and
  // AXI alone
  localparam int WINDOWS = 6;

  localparam realtime CORE_PERIOD = 0.9434ns;
  localparam realtime AXI_PERIOD  = 0.8333ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  initial begin
    #0.1ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.27ns;
    forever #(AXI_PERIOD / 2) axi_clk = ~axi_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // The L2 side holds its ready and response inputs low, so a valid that
  // starts unknown stays unknown.

  logic         core_rst_n = 1'b0;
  logic         axi_rst_n  = 1'b0;
  logic         prim_ready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [71:0]  scan_out;

  bin_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .prim_valid    (1'b0),
    .prim_ready    (prim_ready),
    .prim_data     (256'd0),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int window = 0;

  reset_monitor #(.NAME("prim_ready"), .CLOCK("core_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_prim_ready (.clock(core_clk), .value(prim_ready), .window(window));
  reset_monitor #(.NAME("m_axi_awvalid"), .CLOCK("axi_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awvalid (.clock(axi_clk), .value(m_axi_awvalid), .window(window));
  reset_monitor #(.NAME("m_axi_wvalid"), .CLOCK("axi_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_wvalid (.clock(axi_clk), .value(m_axi_wvalid), .window(window));
  reset_monitor #(.NAME("m_axi_wlast"), .CLOCK("axi_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_wlast (.clock(axi_clk), .value(m_axi_wlast), .window(window));
  reset_monitor #(.NAME("m_axi_bready"), .CLOCK("axi_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_bready (.clock(axi_clk), .value(m_axi_bready), .window(window));
  reset_monitor #(.NAME("m_axi_awid"), .CLOCK("axi_clk"), .WIDTH(4), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awid (.clock(axi_clk), .value(m_axi_awid), .window(window));
  reset_monitor #(.NAME("m_axi_awlen"), .CLOCK("axi_clk"), .WIDTH(8), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awlen (.clock(axi_clk), .value(m_axi_awlen), .window(window));
  reset_monitor #(.NAME("m_axi_awsize"), .CLOCK("axi_clk"), .WIDTH(3), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awsize (.clock(axi_clk), .value(m_axi_awsize), .window(window));
  reset_monitor #(.NAME("m_axi_awburst"), .CLOCK("axi_clk"), .WIDTH(2), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awburst (.clock(axi_clk), .value(m_axi_awburst), .window(window));
  reset_monitor #(.NAME("m_axi_awlock"), .CLOCK("axi_clk"), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awlock (.clock(axi_clk), .value(m_axi_awlock), .window(window));
  reset_monitor #(.NAME("m_axi_awcache"), .CLOCK("axi_clk"), .WIDTH(4), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awcache (.clock(axi_clk), .value(m_axi_awcache), .window(window));
  reset_monitor #(.NAME("m_axi_awprot"), .CLOCK("axi_clk"), .WIDTH(3), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awprot (.clock(axi_clk), .value(m_axi_awprot), .window(window));
  reset_monitor #(.NAME("m_axi_awqos"), .CLOCK("axi_clk"), .WIDTH(4), .WINDOWS(WINDOWS), .SETTLE(SETTLE))
    u_awqos (.clock(axi_clk), .value(m_axi_awqos), .window(window));

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reset edges fall between the clock edges, as from an asynchronous source
  task automatic pulse(input bit core, input bit axi);
    repeat (IDLE) @(posedge core_clk);
    #0.3ns;
    window += 1;
    if (core) core_rst_n = 1'b0;
    if (axi)  axi_rst_n  = 1'b0;
    repeat (HOLD) @(posedge core_clk);
    #0.3ns;
    window += 1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
  endtask

  task automatic report_ready(input string name);
    int cycles = 0;
    while (prim_ready !== 1'b1 && cycles < IDLE) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("reset_check: prim_ready %s %0d core cycles after the release of %s",
             prim_ready === 1'b1 ? "rose" : "still low", cycles, name);
  endtask

  initial begin
    bit passed;

    repeat (HOLD) @(posedge core_clk);
    #0.3ns;
    window = 1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    fork report_ready("both resets"); join_none

    pulse(1'b1, 1'b0);
    fork report_ready("core_rst_n alone"); join_none
    pulse(1'b0, 1'b1);
    fork report_ready("axi_rst_n alone"); join_none
    repeat (IDLE) @(posedge core_clk);

    $display("reset_check: unknown of checked cycles of each window, from cycle %0d of each clock", SETTLE);
    $display("%s", u_prim_ready.heading('{"both", "after", "core", "after", "axi", "after"}));
    passed = u_prim_ready.report();
    passed &= u_awvalid.report();
    passed &= u_wvalid.report();
    passed &= u_wlast.report();
    passed &= u_bready.report();
    passed &= u_awid.report();
    passed &= u_awlen.report();
    passed &= u_awsize.report();
    passed &= u_awburst.report();
    passed &= u_awlock.report();
    passed &= u_awcache.report();
    passed &= u_awprot.report();
    passed &= u_awqos.report();

    if (!passed) begin
      $display("reset_check: FAIL, a control output of bin_top is unknown");
      $fatal(1);
    end
    $display("reset_check: PASS, 13 control outputs of bin_top known through both resets and each alone");
    $finish;
  end

endmodule
