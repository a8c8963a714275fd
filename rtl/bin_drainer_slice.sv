// ============================================================================
// bin_drainer_slice.sv    AXI4 write-port register slice
// ============================================================================

module bin_drainer_slice (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Middle-channel stage
  input  logic         beat_valid,
  input  logic [39:5]  beat_addr,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_lanes,
  output logic         beat_room,
  output logic         response_fire,
  output logic         response_error,

  // AXI4 write master
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  // Single-beat INCR bursts of 32-byte beats, normal non-cacheable
  assign m_axi_awid    = 4'd0;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0010;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;
  assign m_axi_wlast   = 1'b1;

  // The payload registers hold the address above its 32-byte offset and one
  // strobe bit for each 8-byte word
  logic [39:5] aw_addr;
  logic [3:0]  w_lanes;

  assign m_axi_awaddr = {aw_addr, 5'd0};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      m_axi_wstrb[8 * s +: 8] = {8{w_lanes[s]}};
    end
  end

  // ==========================================================================
  // Strip reset
  // ==========================================================================

  // The strip synchronizes the fabric reset on its own, because the hub's
  // copy would cross the arm into ports that have 45% of the period. The
  // two copies may leave reset a cycle apart, which is harmless: the stage
  // has nothing to push until two cycles after the hub's release, and every
  // transfer in flight is dropped on both sides of the interface reset.
  logic strip_sync;
  logic strip_reset_n;

  cell_sync #(.WIDTH(1)) u_strip_reset_sync (
    .clk     (axi_clk),
    .reset_n (1'b1),
    .d       (axi_rst_n),
    .q       (strip_sync)
  );

  cell_test_mux u_strip_bypass (
    .test_mode  (scan_mode),
    .test_value (axi_rst_n),
    .value      (strip_sync),
    .selected   (strip_reset_n)
  );

  // The handshake outputs are also gated by the synchronized reset, so that
  // they are low from the first cycle of a reset and not one cycle later.
  // AXI4 wants both valids low as soon as the reset is asserted, ahead of
  // the synchronizer, so they also take the reset port itself.
  logic aw_valid;
  logic w_valid;
  logic b_ready;

  assign m_axi_awvalid = aw_valid & strip_reset_n & axi_rst_n;
  assign m_axi_wvalid  = w_valid & strip_reset_n & axi_rst_n;
  assign m_axi_bready  = b_ready & strip_reset_n;

  // ==========================================================================
  // Beats from the stage
  // ==========================================================================

  // Each channel has an output register on the port and a skid register
  // that takes a beat pushed while the port stalls, so the stage sees only
  // registered room. A beat enters both channels at once, while both skid
  // registers are empty, and the two channels then run apart: AXI4 lets a
  // write beat lead its address, and the port's ready then reaches only its
  // own channel.
  logic        push;
  logic        aw_skid_valid;
  logic        w_skid_valid;
  logic        aw_main_load;
  logic        w_main_load;

  assign beat_room    = ~aw_skid_valid & ~w_skid_valid;
  assign push         = beat_valid & beat_room;
  assign aw_main_load = (~aw_valid | m_axi_awready) & (aw_skid_valid | push);
  assign w_main_load  = (~w_valid | m_axi_wready) & (w_skid_valid | push);

  always_ff @(posedge axi_clk) begin
    if (!strip_reset_n) begin
      aw_valid      <= 1'b0;
      aw_skid_valid <= 1'b0;
      w_valid       <= 1'b0;
      w_skid_valid  <= 1'b0;
    end else begin
      if (~aw_valid | m_axi_awready) begin
        aw_valid      <= aw_skid_valid | push;
        aw_skid_valid <= 1'b0;
      end else if (push) begin
        aw_skid_valid <= 1'b1;
      end
      if (~w_valid | m_axi_wready) begin
        w_valid      <= w_skid_valid | push;
        w_skid_valid <= 1'b0;
      end else if (push) begin
        w_skid_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Payload registers
  // ==========================================================================

  // The payload loads through clock gates, so each port's ready drives one
  // gate enable and not an enable on every bit. A skid register copies every
  // beat that the stage pushes, which keeps the port inputs off its gate.
  logic         aw_main_clock;
  logic         aw_skid_clock;
  logic         w_main_clock;
  logic         w_skid_clock;
  logic [39:5]  aw_skid_addr;
  logic [255:0] w_skid_data;
  logic [3:0]   w_skid_lanes;

  cell_clock_gate u_aw_main_gate (
    .clock       (axi_clk),
    .enable      (aw_main_load),
    .test_enable (scan_en),
    .gated_clock (aw_main_clock)
  );

  cell_clock_gate u_aw_skid_gate (
    .clock       (axi_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clock (aw_skid_clock)
  );

  cell_clock_gate u_w_main_gate (
    .clock       (axi_clk),
    .enable      (w_main_load),
    .test_enable (scan_en),
    .gated_clock (w_main_clock)
  );

  cell_clock_gate u_w_skid_gate (
    .clock       (axi_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clock (w_skid_clock)
  );

  always_ff @(posedge aw_main_clock) begin
    aw_addr <= aw_skid_valid ? aw_skid_addr : beat_addr;
  end

  always_ff @(posedge aw_skid_clock) begin
    aw_skid_addr <= beat_addr;
  end

  always_ff @(posedge w_main_clock) begin
    m_axi_wdata <= w_skid_valid ? w_skid_data : beat_data;
    w_lanes     <= w_skid_valid ? w_skid_lanes : beat_lanes;
  end

  always_ff @(posedge w_skid_clock) begin
    w_skid_data  <= beat_data;
    w_skid_lanes <= beat_lanes;
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  // Every burst has ID 0, and SLVERR and DECERR both have bit 1 set
  logic unused_response_bits;

  assign unused_response_bits = ^{m_axi_bid, m_axi_bresp[0]};

  always_ff @(posedge axi_clk) begin
    if (!strip_reset_n) begin
      b_ready        <= 1'b0;
      response_fire  <= 1'b0;
      response_error <= 1'b0;
    end else begin
      b_ready        <= 1'b1;
      response_fire  <= m_axi_bvalid & b_ready;
      response_error <= m_axi_bvalid & b_ready & m_axi_bresp[1];
    end
  end

endmodule
