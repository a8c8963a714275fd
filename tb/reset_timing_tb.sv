// ============================================================================
// reset_timing_tb.sv    Port timing of bin_top through each reset
// ============================================================================

module reset_timing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.9434ns;
  localparam realtime AXI_PERIOD  = 0.8333ns;

  // Reset length in core cycles, and the traffic wanted before each reset
  localparam int HOLD         = 16;
  localparam int BURSTS       = 24;
  localparam int LIMIT        = 2000;
  localparam int STALL_CYCLES = 8;

  // A port must stop taking transfers once the reset has passed the two
  // flops of its synchronizer
  localparam int SYNC_EDGES = 2;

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

  logic         core_rst_n = 1'b0;
  logic         axi_rst_n  = 1'b0;
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [255:0] prim_data;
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
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [71:0]  scan_out;

  bin_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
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
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Packet source
  // ==========================================================================
  // A start packet, then primitives that cover the whole grid with full
  // rows. The sequence begins again with a start whenever a reset is
  // asserted, because the unit drops primitives outside a pass.

  function automatic logic [255:0] start_packet();
    start_packet = '0;
    start_packet[3:0] = 4'd6;
  endfunction

  function automatic logic [255:0] primitive_packet(int id);
    primitive_packet = '0;
    primitive_packet[3:0]   = 4'd1;
    primitive_packet[19:4]  = id[15:0];
    primitive_packet[33:29] = 5'd31;
    primitive_packet[37:34] = 4'd15;
    // C = 1.0 on every edge, A = B = 0
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      primitive_packet[40 + 72 * edge_index + 48 +: 24] = 24'h000100;
    end
  endfunction

  int packet_index = 0;

  assign prim_data = (packet_index == 0) ? start_packet() : primitive_packet(packet_index);

  always @(posedge core_clk or negedge core_rst_n or negedge axi_rst_n) begin
    if (!core_rst_n || !axi_rst_n) begin
      packet_index <= 0;
    end else if (prim_valid && prim_ready) begin
      packet_index <= packet_index + 1;
    end
  end

  // ==========================================================================
  // L2
  // ==========================================================================
  // Takes every address and beat at once unless stalled, and answers each
  // burst with OKAY one cycle after both halves have arrived. It shares
  // axi_rst_n, as the interface requires.

  logic stall = 1'b0;
  int   addresses;
  int   beats;
  int   answered;
  int   bursts_total = 0;

  assign m_axi_awready = ~stall;
  assign m_axi_wready  = ~stall;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      addresses    <= 0;
      beats        <= 0;
      answered     <= 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      automatic int next_addresses = addresses + (m_axi_awvalid && m_axi_awready);
      automatic int next_beats     = beats + (m_axi_wvalid && m_axi_wready);
      automatic int next_answered  = answered + (m_axi_bvalid && m_axi_bready);
      addresses    <= next_addresses;
      beats        <= next_beats;
      answered     <= next_answered;
      m_axi_bvalid <= (next_addresses < next_beats ? next_addresses : next_beats) > next_answered;
      if (m_axi_awvalid && m_axi_awready) begin
        bursts_total <= bursts_total + 1;
      end
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================
  // Edge n is the nth rising edge of a clock after a reset port changes.
  // A transfer is taken at an edge where valid and ready are both high
  // before it.

  bit failed = 1'b0;

  task automatic report(input string what, input string edge_name, input int edge_count, input string clock);
    if (edge_count < 0) begin
      $display("reset_timing: FAIL %s: %s not seen within %0d %s edges", what, edge_name, LIMIT, clock);
      failed = 1'b1;
    end else begin
      $display("reset_timing: %-28s %-34s edge %4d of %s", what, edge_name, edge_count, clock);
    end
  endtask

  task automatic limit(input string what, input int edge_count);
    if (edge_count > SYNC_EDGES) begin
      $display("reset_timing: FAIL %s still high at edge %0d, after the synchronizer", what, edge_count);
      failed = 1'b1;
    end
  endtask

  // Quiet input port, so that prim_ready stays high until the reset
  task automatic hold_input();
    prim_valid = 1'b0;
    for (int cycle = 0; cycle < LIMIT; cycle++) begin
      @(posedge core_clk);
      if (prim_ready === 1'b1) begin
        repeat (4) @(posedge core_clk);
        return;
      end
    end
    $display("reset_timing: FAIL prim_ready stayed low with prim_valid low");
    failed = 1'b1;
  endtask

  // Last edge with prim_ready high, counted from now
  task automatic last_ready_edge(output int found);
    found = 0;
    for (int edge_count = 1; edge_count <= LIMIT; edge_count++) begin
      @(posedge core_clk);
      if (prim_ready === 1'b1) begin
        found = edge_count;
      end else if (prim_ready === 1'b0) begin
        return;
      end
    end
    found = -1;
  endtask

  // First edge at which a packet is taken, counted from now
  task automatic first_accept_edge(output int found);
    for (int edge_count = 1; edge_count <= LIMIT; edge_count++) begin
      @(posedge core_clk);
      if (prim_valid === 1'b1 && prim_ready === 1'b1) begin
        found = edge_count;
        return;
      end
    end
    found = -1;
  endtask

  // Last edge with every AXI handshake output high, and first edge with bready high
  task automatic last_axi_valid_edge(output int found);
    found = 0;
    for (int edge_count = 1; edge_count <= LIMIT; edge_count++) begin
      @(posedge axi_clk);
      if (m_axi_awvalid === 1'b0 && m_axi_wvalid === 1'b0 && m_axi_bready === 1'b0) begin
        return;
      end
      found = edge_count;
    end
    found = -1;
  endtask

  task automatic first_bready_edge(output int found);
    for (int edge_count = 1; edge_count <= LIMIT; edge_count++) begin
      @(posedge axi_clk);
      if (m_axi_bready === 1'b1) begin
        found = edge_count;
        return;
      end
    end
    found = -1;
  endtask

  task automatic wait_for_traffic();
    int start_count = bursts_total;
    for (int cycle = 0; cycle < 20 * LIMIT; cycle++) begin
      @(posedge axi_clk);
      if (bursts_total - start_count >= BURSTS) begin
        return;
      end
    end
    $display("reset_timing: FAIL no AXI traffic within %0d axi_clk cycles", 20 * LIMIT);
    failed = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Reset edges fall 0.3 ns after a clock edge, as from an asynchronous source

  initial begin
    int core_edge;
    int axi_edge;
    int bursts_before;
    bit valids_high;

    // Both resets
    repeat (HOLD) @(posedge core_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    prim_valid = 1'b1;
    fork
      begin
        first_accept_edge(core_edge);
        report("release of both", "first packet taken at", core_edge, "core_clk");
      end
      begin
        first_bready_edge(axi_edge);
        report("release of both", "m_axi_bready high from", axi_edge, "axi_clk");
      end
    join
    wait_for_traffic();

    // core_rst_n alone, in mid-traffic
    hold_input();
    #0.3ns;
    core_rst_n = 1'b0;
    bursts_before = bursts_total;
    last_ready_edge(core_edge);
    report("assertion of core_rst_n", "prim_ready last high at", core_edge, "core_clk");
    limit("prim_ready", core_edge);
    prim_valid = 1'b1;
    repeat (HOLD - core_edge - 1) @(posedge core_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    $display("reset_timing: %-28s %-34s %4d, m_axi_bready %s", "core_rst_n low", "AXI bursts taken by L2",
             bursts_total - bursts_before, m_axi_bready === 1'b1 ? "high" : "low");
    first_accept_edge(core_edge);
    report("release of core_rst_n", "first packet taken at", core_edge, "core_clk");
    wait_for_traffic();

    // axi_rst_n alone, with L2 stalled so that both valids are held high
    hold_input();
    @(posedge axi_clk);
    stall = 1'b1;
    for (int cycle = 0; cycle < LIMIT && !(m_axi_awvalid === 1'b1 && m_axi_wvalid === 1'b1); cycle++) begin
      @(posedge axi_clk);
    end
    repeat (STALL_CYCLES) @(posedge axi_clk);
    valids_high = m_axi_awvalid === 1'b1 && m_axi_wvalid === 1'b1 && m_axi_bready === 1'b1;
    if (!valids_high) begin
      $display("reset_timing: FAIL m_axi_awvalid, m_axi_wvalid and m_axi_bready were not all high before the reset");
      failed = 1'b1;
    end
    #0.3ns;
    axi_rst_n = 1'b0;
    fork
      begin
        last_axi_valid_edge(axi_edge);
        report("assertion of axi_rst_n", "AXI valids and bready last high at", axi_edge, "axi_clk");
        limit("m_axi_awvalid, m_axi_wvalid or m_axi_bready", axi_edge);
      end
      begin
        last_ready_edge(core_edge);
        report("assertion of axi_rst_n", "prim_ready last high at", core_edge, "core_clk");
        limit("prim_ready", core_edge);
      end
    join
    stall = 1'b0;
    prim_valid = 1'b1;
    repeat (HOLD) @(posedge core_clk);
    #0.3ns;
    axi_rst_n = 1'b1;
    fork
      begin
        first_accept_edge(core_edge);
        report("release of axi_rst_n", "first packet taken at", core_edge, "core_clk");
      end
      begin
        first_bready_edge(axi_edge);
        report("release of axi_rst_n", "m_axi_bready high from", axi_edge, "axi_clk");
      end
    join
    wait_for_traffic();

    if (failed) begin
      $display("reset_timing: FAIL");
      $fatal(1);
    end
    $display("reset_timing: PASS, %0d AXI bursts in all", bursts_total);
    $finish;
  end

endmodule
