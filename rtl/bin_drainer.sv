// ============================================================================
// bin_drainer.sv    Fabric side: lanes, lists and AXI4 write master
// ============================================================================

module bin_drainer (
  input  logic         axi_clk,
  input  logic         axi_reset_n,
  input  logic         axi_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Reset sequencing
  input  logic         fabric_hold,
  input  logic         fabric_abort,
  output logic         fabric_idle,

  // Write-buffer lanes
  input  logic [7:0]   lane_seg_valid,
  input  logic [31:0]  lane_seg_words,
  input  logic [7:0]   lane_word_valid,
  input  logic [511:0] lane_word_data,
  input  logic [7:0]   lane_word_last,
  output logic [7:0]   lane_word_ready,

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

  // ==========================================================================
  // Readers
  // ==========================================================================

  // Reader r serves lanes r, r + 2, r + 4 and r + 6, whose tiles own the
  // bins with x mod 2 equal to r, and so it uses pointer SRAM r only
  logic              reader_enable;
  logic              release_markers;
  logic [1:0][3:0]   reader_word_ready;
  logic [1:0][3:0]   reader_marker;
  logic [1:0]        reader_idle;
  logic [1:0]        request_valid;
  logic [1:0]        request_accept;
  logic [1:0][7:0]   request_bin;
  logic [1:0][3:0]   request_length;
  logic [1:0]        request_single;
  logic [1:0][56:0]  request_record;
  logic [1:0]        reader_response;
  logic [1:0]        beat_valid;
  logic [1:0][255:0] beat_data;
  logic [1:0][3:0]   beat_lanes;
  logic [1:0][11:0]  beat_chunk;
  logic [1:0][3:0]   beat_index;
  logic [1:0]        beat_taken;
  logic [7:0]        marker_seen;
  logic              marker_pop;

  logic [1:0]        response_valid;
  logic [1:0]        response_ready;
  logic [1:0]        response_single;
  logic [1:0]        response_drop;
  logic [1:0][11:0]  response_chunk;
  logic [1:0][5:0]   response_word;
  logic [1:0][11:0]  response_other;
  logic [1:0]        response_link;
  logic [1:0][56:0]  response_record;

  logic              lists_sweeping;
  logic              lists_idle;
  logic              overflow;
  logic              pool_used_up;
  logic [11:0]       chunks_taken;
  logic              in_pass;
  logic              pass_start;
  logic [12:0]       pass_pool_size;
  logic              dump_start;
  logic              dump_valid;
  logic              dump_ready;
  logic [6:0]        dump_address;
  logic [127:0]      dump_data;

  assign reader_enable   = ~fabric_hold & ~lists_sweeping;
  assign release_markers = marker_pop | fabric_abort;
  assign reader_response = response_valid & ~response_single;

  for (genvar r = 0; r < 2; r++) begin : reader
    bin_drainer_reader u_reader (
      .axi_clk         (axi_clk),
      .axi_reset_n     (axi_reset_n),
      .enable          (reader_enable),
      .release_markers (release_markers),
      .seg_valid       ({lane_seg_valid[r + 6], lane_seg_valid[r + 4], lane_seg_valid[r + 2], lane_seg_valid[r]}),
      .seg_words       ({lane_seg_words[4 * r + 27 -: 4], lane_seg_words[4 * r + 19 -: 4], lane_seg_words[4 * r + 11 -: 4], lane_seg_words[4 * r + 3 -: 4]}),
      .word_valid      ({lane_word_valid[r + 6], lane_word_valid[r + 4], lane_word_valid[r + 2], lane_word_valid[r]}),
      .word_data       ({lane_word_data[64 * r + 447 -: 64], lane_word_data[64 * r + 319 -: 64], lane_word_data[64 * r + 191 -: 64], lane_word_data[64 * r + 63 -: 64]}),
      .word_last       ({lane_word_last[r + 6], lane_word_last[r + 4], lane_word_last[r + 2], lane_word_last[r]}),
      .word_ready      (reader_word_ready[r]),
      .marker_seen     (reader_marker[r]),
      .idle            (reader_idle[r]),
      .request_valid   (request_valid[r]),
      .request_accept  (request_accept[r]),
      .request_bin     (request_bin[r]),
      .request_length  (request_length[r]),
      .request_single  (request_single[r]),
      .request_record  (request_record[r]),
      .response_valid  (reader_response[r]),
      .response_drop   (response_drop[r]),
      .response_chunk  (response_chunk[r]),
      .response_word   (response_word[r]),
      .response_other  (response_other[r]),
      .response_link   (response_link[r]),
      .beat_valid      (beat_valid[r]),
      .beat_data       (beat_data[r]),
      .beat_lanes      (beat_lanes[r]),
      .beat_chunk      (beat_chunk[r]),
      .beat_index      (beat_index[r]),
      .beat_taken      (beat_taken[r])
    );
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        lane_word_ready[r + 2 * i] = reader_word_ready[r][i] | marker_pop;
        marker_seen[r + 2 * i]     = reader_marker[r][i];
      end
    end
  end

  // ==========================================================================
  // List pointers
  // ==========================================================================

  logic [1:0]       single_valid;
  logic [1:0]       single_taken;
  logic [1:0][63:0] single_record;

  bin_lists u_lists (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .clear           (fabric_abort),
    .pass_start      (pass_start),
    .pass_pool_size  (pass_pool_size),
    .in_pass         (in_pass),
    .overflow        (overflow),
    .pool_used_up    (pool_used_up),
    .chunks_taken    (chunks_taken),
    .sweeping        (lists_sweeping),
    .idle            (lists_idle),
    .request_valid   (request_valid),
    .request_accept  (request_accept),
    .request_bin     (request_bin),
    .request_length  (request_length),
    .request_single  (request_single),
    .request_record  (request_record),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_single (response_single),
    .response_drop   (response_drop),
    .response_chunk  (response_chunk),
    .response_word   (response_word),
    .response_other  (response_other),
    .response_link   (response_link),
    .response_record (response_record),
    .dump_start      (dump_start),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_address    (dump_address),
    .dump_data       (dump_data)
  );

  // One-word records leave from their pipes
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      single_valid[p]   = response_valid[p] & response_single[p] & ~response_drop[p];
      single_record[p]  = {response_record[p][56:25], 7'd0, response_record[p][24:0]};
      response_ready[p] = ~response_single[p] | response_drop[p] | single_taken[p];
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [30:0]  pool_base;
  logic [18:0]  pool_base_carry;
  logic [27:0]  table_base;
  logic         done_valid;
  logic [63:0]  done_word;
  logic         done_taken;
  logic         offer_valid;
  logic [39:5]  offer_addr;
  logic [255:0] offer_data;
  logic [3:0]   offer_lanes;
  logic         offer_room;
  logic         response_fire;
  logic         response_error;
  logic         outstanding_zero;

  bin_drainer_issue u_issue (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .pool_base       (pool_base),
    .pool_base_carry (pool_base_carry),
    .table_base      (table_base),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_lanes      (beat_lanes),
    .beat_chunk      (beat_chunk),
    .beat_index      (beat_index),
    .beat_taken      (beat_taken),
    .single_valid    (single_valid),
    .single_record   (single_record),
    .single_chunk    (response_chunk),
    .single_word     (response_word),
    .single_other    (response_other),
    .single_link     (response_link),
    .single_taken    (single_taken),
    .table_valid     (dump_valid),
    .table_address   (dump_address),
    .table_data      (dump_data),
    .table_taken     (dump_ready),
    .done_valid      (done_valid),
    .done_word       (done_word),
    .done_taken      (done_taken),
    .offer_valid     (offer_valid),
    .offer_addr      (offer_addr),
    .offer_data      (offer_data),
    .offer_lanes     (offer_lanes),
    .offer_room      (offer_room),
    .response_fire   (response_fire),
    .quiet           (outstanding_zero)
  );

  // ==========================================================================
  // Stage in the middle channel
  // ==========================================================================

  // The stage and the slice keep their own hierarchy, so that each can be
  // placed on its stretch of the arm
  logic         slice_valid;
  logic [39:5]  slice_addr;
  logic [255:0] slice_data;
  logic [3:0]   slice_lanes;
  logic         slice_room;
  logic         slice_response_fire;
  logic         slice_response_error;

  bin_drainer_stage u_stage (
    .axi_clk              (axi_clk),
    .axi_reset_n          (axi_reset_n),
    .scan_en              (scan_en),
    .offer_valid          (offer_valid),
    .offer_addr           (offer_addr),
    .offer_data           (offer_data),
    .offer_lanes          (offer_lanes),
    .offer_room           (offer_room),
    .response_fire        (response_fire),
    .response_error       (response_error),
    .slice_valid          (slice_valid),
    .slice_addr           (slice_addr),
    .slice_data           (slice_data),
    .slice_lanes          (slice_lanes),
    .slice_room           (slice_room),
    .slice_response_fire  (slice_response_fire),
    .slice_response_error (slice_response_error)
  );

  // ==========================================================================
  // AXI register slice
  // ==========================================================================

  bin_drainer_slice u_slice (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .beat_valid     (slice_valid),
    .beat_addr      (slice_addr),
    .beat_data      (slice_data),
    .beat_lanes     (slice_lanes),
    .beat_room      (slice_room),
    .response_fire  (slice_response_fire),
    .response_error (slice_response_error),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // ==========================================================================
  // Markers and passes
  // ==========================================================================

  logic quiet;
  logic control_busy;

  assign quiet = (&reader_idle) & lists_idle & outstanding_zero;

  // Every lane holds the same marker, so lane 0's copy is decoded
  bin_drainer_control u_control (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .fabric_hold      (fabric_hold),
    .fabric_abort     (fabric_abort),
    .marker_seen      (marker_seen),
    .marker_type      (lane_word_data[62:59]),
    .marker_fields    (lane_word_data[43:0]),
    .marker_pop       (marker_pop),
    .quiet            (quiet),
    .outstanding_zero (outstanding_zero),
    .table_running    (lists_sweeping),
    .overflow         (overflow),
    .pool_used_up     (pool_used_up),
    .chunks_taken     (chunks_taken),
    .response_error   (response_error),
    .busy             (control_busy),
    .in_pass          (in_pass),
    .pool_base        (pool_base),
    .pool_base_carry  (pool_base_carry),
    .table_base       (table_base),
    .pass_start       (pass_start),
    .pass_pool_size   (pass_pool_size),
    .dump_start       (dump_start),
    .done_valid       (done_valid),
    .done_word        (done_word),
    .done_taken       (done_taken)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      fabric_idle <= 1'b0;
    end else begin
      fabric_idle <= quiet & ~control_busy & ~fabric_abort;
    end
  end

endmodule
