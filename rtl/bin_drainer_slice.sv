// ============================================================================
// bin_drainer_slice.sv    AXI4 write-port register slice
// ============================================================================

module bin_drainer_slice (
  input  logic         axi_clk,
  input  logic         axi_reset_n,

  // Issue side
  input  logic         aw_push,
  input  logic [39:0]  aw_addr,
  output logic         aw_room,
  input  logic         w_push,
  input  logic [255:0] w_data,
  input  logic [3:0]   w_lanes,
  output logic         w_room,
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

  // The handshake outputs are also gated by the synchronized reset, so that
  // they are low from the first cycle of a reset and not one cycle later
  logic aw_valid;
  logic w_valid;
  logic b_ready;

  assign m_axi_awvalid = aw_valid & axi_reset_n;
  assign m_axi_wvalid  = w_valid & axi_reset_n;
  assign m_axi_bready  = b_ready & axi_reset_n;

  // ==========================================================================
  // Write address
  // ==========================================================================

  // The output register drives the port and a skid register takes a push
  // made while the port stalls, so the issue side sees only registered room.
  // The skid copies every push, which keeps the port inputs off its enable.
  logic        aw_skid_valid;
  logic [39:0] aw_skid_addr;
  logic        aw_main_free;
  logic        aw_main_load;

  assign aw_room      = ~aw_skid_valid;
  assign aw_main_free = ~aw_valid | m_axi_awready;
  assign aw_main_load = aw_main_free & (aw_skid_valid | aw_push);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      aw_valid      <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_main_free) begin
        aw_valid      <= aw_skid_valid | aw_push;
        aw_skid_valid <= 1'b0;
      end else if (aw_push) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_main_load) begin
      m_axi_awaddr <= aw_skid_valid ? aw_skid_addr : aw_addr;
    end
    if (aw_push) begin
      aw_skid_addr <= aw_addr;
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // A beat enters the output register only in or after the cycle in which
  // its address enters the address output register, so no beat is shown
  // before its address. An address is at most one load ahead of its beat,
  // because a beat waits for it in the skid register only.
  logic         w_skid_valid;
  logic [255:0] w_skid_data;
  logic [3:0]   w_skid_lanes;
  logic [3:0]   w_load_lanes;
  logic         w_main_free;
  logic         w_main_load;
  logic         address_ahead;

  assign w_room       = ~w_skid_valid;
  assign w_load_lanes = w_skid_valid ? w_skid_lanes : w_lanes;
  assign w_main_free  = ~w_valid | m_axi_wready;
  assign w_main_load  = w_main_free & (w_skid_valid | w_push) & (address_ahead | aw_main_load);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      w_valid       <= 1'b0;
      w_skid_valid  <= 1'b0;
      address_ahead <= 1'b0;
    end else begin
      if (w_main_free) begin
        w_valid <= w_main_load;
      end
      if (w_main_load) begin
        w_skid_valid <= 1'b0;
      end else if (w_push) begin
        w_skid_valid <= 1'b1;
      end
      address_ahead <= address_ahead ^ aw_main_load ^ w_main_load;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_main_load) begin
      m_axi_wdata <= w_skid_valid ? w_skid_data : w_data;
      for (int s = 0; s < 4; s++) begin
        m_axi_wstrb[8 * s +: 8] <= {8{w_load_lanes[s]}};
      end
    end
    if (w_push) begin
      w_skid_data  <= w_data;
      w_skid_lanes <= w_lanes;
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================

  // Every burst has ID 0, and SLVERR and DECERR both have bit 1 set
  logic unused_response_bits;

  assign unused_response_bits = ^{m_axi_bid, m_axi_bresp[0]};

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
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
