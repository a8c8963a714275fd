// ============================================================================
// bin_top.sv    Binning unit top level
// ============================================================================

module bin_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // Primitive stream
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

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
  output logic         m_axi_bready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       port_reset_n;
  logic       core_reset_n;
  logic [3:0] tile_reset_n;
  logic       pointer_reset_n;
  logic       core_ready;
  logic       axi_reset_n;
  logic       read_reset_n;
  logic       fabric_hold;
  logic       fabric_abort;
  logic       fabric_idle;

  bin_resets u_resets (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_mode       (scan_mode),
    .port_reset_n    (port_reset_n),
    .core_reset_n    (core_reset_n),
    .tile_reset_n    (tile_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .core_ready      (core_ready),
    .axi_reset_n     (axi_reset_n),
    .read_reset_n    (read_reset_n),
    .fabric_hold     (fabric_hold),
    .fabric_abort    (fabric_abort),
    .fabric_idle     (fabric_idle)
  );

  // ==========================================================================
  // Input and broadcast
  // ==========================================================================

  logic         packet_valid;
  logic [255:0] packet_data;
  logic         credit_available;
  logic         credit_available_next;

  bin_input u_input (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .port_reset_n          (port_reset_n),
    .core_ready            (core_ready),
    .scan_en               (scan_en),
    .prim_valid            (prim_valid),
    .prim_ready            (prim_ready),
    .prim_data             (prim_data),
    .packet_valid          (packet_valid),
    .packet_data           (packet_data),
    .credit_available      (credit_available),
    .credit_available_next (credit_available_next)
  );

  logic [7:0]        bc_valid;
  logic [7:0][255:0] bc_data;
  logic [7:0]        bc_credit;

  bin_distributor u_distributor (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .packet_valid          (packet_valid),
    .packet_data           (packet_data),
    .credit_available      (credit_available),
    .credit_available_next (credit_available_next),
    .bc_valid              (bc_valid),
    .bc_data               (bc_data),
    .bc_credit             (bc_credit)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]       rec_valid;
  logic [7:0][63:0] rec_data;
  logic [7:0]       rec_last;
  logic [7:0]       rec_credit;

  bin_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[0]),
    .tile_id    (3'd0),
    .bc_valid   (bc_valid[0]),
    .bc_data    (bc_data[0]),
    .bc_credit  (bc_credit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_last   (rec_last[0]),
    .rec_credit (rec_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  bin_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[0]),
    .tile_id    (3'd1),
    .bc_valid   (bc_valid[1]),
    .bc_data    (bc_data[1]),
    .bc_credit  (bc_credit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_last   (rec_last[1]),
    .rec_credit (rec_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  bin_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[1]),
    .tile_id    (3'd2),
    .bc_valid   (bc_valid[2]),
    .bc_data    (bc_data[2]),
    .bc_credit  (bc_credit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_last   (rec_last[2]),
    .rec_credit (rec_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  bin_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[1]),
    .tile_id    (3'd3),
    .bc_valid   (bc_valid[3]),
    .bc_data    (bc_data[3]),
    .bc_credit  (bc_credit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_last   (rec_last[3]),
    .rec_credit (rec_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  bin_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[2]),
    .tile_id    (3'd4),
    .bc_valid   (bc_valid[4]),
    .bc_data    (bc_data[4]),
    .bc_credit  (bc_credit[4]),
    .rec_valid  (rec_valid[4]),
    .rec_data   (rec_data[4]),
    .rec_last   (rec_last[4]),
    .rec_credit (rec_credit[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  bin_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[2]),
    .tile_id    (3'd5),
    .bc_valid   (bc_valid[5]),
    .bc_data    (bc_data[5]),
    .bc_credit  (bc_credit[5]),
    .rec_valid  (rec_valid[5]),
    .rec_data   (rec_data[5]),
    .rec_last   (rec_last[5]),
    .rec_credit (rec_credit[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  bin_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[3]),
    .tile_id    (3'd6),
    .bc_valid   (bc_valid[6]),
    .bc_data    (bc_data[6]),
    .bc_credit  (bc_credit[6]),
    .rec_valid  (rec_valid[6]),
    .rec_data   (rec_data[6]),
    .rec_last   (rec_last[6]),
    .rec_credit (rec_credit[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  bin_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n[3]),
    .tile_id    (3'd7),
    .bc_valid   (bc_valid[7]),
    .bc_data    (bc_data[7]),
    .bc_credit  (bc_credit[7]),
    .rec_valid  (rec_valid[7]),
    .rec_data   (rec_data[7]),
    .rec_last   (rec_last[7]),
    .rec_credit (rec_credit[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  // Chains of the top's own flops are stitched after placement
  assign scan_out[71:64] = '0;

  // ==========================================================================
  // Record return and write buffers
  // ==========================================================================

  logic [7:0]       record_valid;
  logic [7:0][63:0] record_data;
  logic [7:0]       record_last;
  logic [7:0]       record_credit;

  bin_return u_return (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_credit    (rec_credit),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_last   (record_last),
    .record_credit (record_credit)
  );

  logic [7:0]       lane_seg_valid;
  logic [7:0][3:0]  lane_seg_words;
  logic [7:0]       lane_word_valid;
  logic [7:0][63:0] lane_word_data;
  logic [7:0]       lane_word_last;
  logic [7:0]       lane_word_ready;

  bin_wbuf u_wbuf0 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[0]),
    .record_data     (record_data[0]),
    .record_last     (record_last[0]),
    .record_credit   (record_credit[0]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[0]),
    .lane_seg_words  (lane_seg_words[0]),
    .lane_word_valid (lane_word_valid[0]),
    .lane_word_data  (lane_word_data[0]),
    .lane_word_last  (lane_word_last[0]),
    .lane_word_ready (lane_word_ready[0])
  );

  bin_wbuf u_wbuf1 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[1]),
    .record_data     (record_data[1]),
    .record_last     (record_last[1]),
    .record_credit   (record_credit[1]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[1]),
    .lane_seg_words  (lane_seg_words[1]),
    .lane_word_valid (lane_word_valid[1]),
    .lane_word_data  (lane_word_data[1]),
    .lane_word_last  (lane_word_last[1]),
    .lane_word_ready (lane_word_ready[1])
  );

  bin_wbuf u_wbuf2 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[2]),
    .record_data     (record_data[2]),
    .record_last     (record_last[2]),
    .record_credit   (record_credit[2]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[2]),
    .lane_seg_words  (lane_seg_words[2]),
    .lane_word_valid (lane_word_valid[2]),
    .lane_word_data  (lane_word_data[2]),
    .lane_word_last  (lane_word_last[2]),
    .lane_word_ready (lane_word_ready[2])
  );

  bin_wbuf u_wbuf3 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[3]),
    .record_data     (record_data[3]),
    .record_last     (record_last[3]),
    .record_credit   (record_credit[3]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[3]),
    .lane_seg_words  (lane_seg_words[3]),
    .lane_word_valid (lane_word_valid[3]),
    .lane_word_data  (lane_word_data[3]),
    .lane_word_last  (lane_word_last[3]),
    .lane_word_ready (lane_word_ready[3])
  );

  bin_wbuf u_wbuf4 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[4]),
    .record_data     (record_data[4]),
    .record_last     (record_last[4]),
    .record_credit   (record_credit[4]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[4]),
    .lane_seg_words  (lane_seg_words[4]),
    .lane_word_valid (lane_word_valid[4]),
    .lane_word_data  (lane_word_data[4]),
    .lane_word_last  (lane_word_last[4]),
    .lane_word_ready (lane_word_ready[4])
  );

  bin_wbuf u_wbuf5 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[5]),
    .record_data     (record_data[5]),
    .record_last     (record_last[5]),
    .record_credit   (record_credit[5]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[5]),
    .lane_seg_words  (lane_seg_words[5]),
    .lane_word_valid (lane_word_valid[5]),
    .lane_word_data  (lane_word_data[5]),
    .lane_word_last  (lane_word_last[5]),
    .lane_word_ready (lane_word_ready[5])
  );

  bin_wbuf u_wbuf6 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[6]),
    .record_data     (record_data[6]),
    .record_last     (record_last[6]),
    .record_credit   (record_credit[6]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[6]),
    .lane_seg_words  (lane_seg_words[6]),
    .lane_word_valid (lane_word_valid[6]),
    .lane_word_data  (lane_word_data[6]),
    .lane_word_last  (lane_word_last[6]),
    .lane_word_ready (lane_word_ready[6])
  );

  bin_wbuf u_wbuf7 (
    .scan_en         (scan_en),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .pointer_reset_n (pointer_reset_n),
    .write_ready     (core_ready),
    .record_valid    (record_valid[7]),
    .record_data     (record_data[7]),
    .record_last     (record_last[7]),
    .record_credit   (record_credit[7]),
    .axi_clk         (axi_clk),
    .read_reset_n    (read_reset_n),
    .lane_seg_valid  (lane_seg_valid[7]),
    .lane_seg_words  (lane_seg_words[7]),
    .lane_word_valid (lane_word_valid[7]),
    .lane_word_data  (lane_word_data[7]),
    .lane_word_last  (lane_word_last[7]),
    .lane_word_ready (lane_word_ready[7])
  );

  // ==========================================================================
  // Drainer and AXI master
  // ==========================================================================

  bin_drainer u_drainer (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .axi_rst_n       (axi_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .fabric_hold     (fabric_hold),
    .fabric_abort    (fabric_abort),
    .fabric_idle     (fabric_idle),
    .lane_seg_valid  (lane_seg_valid),
    .lane_seg_words  (lane_seg_words),
    .lane_word_valid (lane_word_valid),
    .lane_word_data  (lane_word_data),
    .lane_word_last  (lane_word_last),
    .lane_word_ready (lane_word_ready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready)
  );

endmodule
