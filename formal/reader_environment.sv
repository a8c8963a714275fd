// ============================================================================
// reader_environment.sv    Lane and list assumptions around one reader
// ============================================================================

module reader_environment (
  input logic             axi_clk,
  input logic             axi_reset_n,
  input logic             enable,
  input logic             release_markers,
  input logic [3:0]       seg_valid,
  input logic [3:0][3:0]  seg_words,
  input logic [3:0]       word_valid,
  input logic [3:0][63:0] word_data,
  input logic [3:0]       word_last,
  input logic [3:0]       word_ready,
  input logic [3:0]       marker_seen,
  input logic             request_valid,
  input logic             request_accept,
  input logic             request_single,
  input logic [3:0]       request_length,
  input logic             response_valid,
  input logic [3:0]       state,
  input logic             ready,
  input logic [3:0]       place_left,
  input logic             pop
);

  localparam logic [3:0] READER_IDLE     = 4'd0;
  localparam logic [3:0] READER_HEAD     = 4'd1;
  localparam logic [3:0] READER_TAIL     = 4'd2;
  localparam logic [3:0] READER_ALLOCATE = 4'd3;

  logic             first = 1'b1;
  logic             reset_seen = 1'b0;
  logic             waiting;
  logic [3:0]       held;
  logic [3:0]       held_seg_valid;
  logic [3:0][3:0]  held_seg_words;
  logic [3:0][63:0] held_data;
  logic [3:0]       held_last;
  logic             long_head;

  assign long_head = (state == READER_HEAD) && (place_left != 4'd0);

  // Start in reset
  always @(posedge axi_clk) begin
    first <= 1'b0;
    if (!axi_reset_n)
      reset_seen <= 1'b1;
  end

  always @* begin
    if (first)
      assume (!axi_reset_n);
  end

  // Lanes: the write buffer's output queue holds its head word, and the
  // segment length beside it, until the reader or a marker release pops it
  always @(posedge axi_clk) begin
    held           <= word_valid & ~word_ready & {4{~release_markers}};
    held_seg_valid <= seg_valid;
    held_seg_words <= seg_words;
    held_data      <= word_data;
    held_last      <= word_last;
  end

  always @* begin
    if (!first) begin
      for (int x = 0; x < 4; x++) begin
        if (held[x]) begin
          assume (word_valid[x]);
          assume (word_data[x] == held_data[x]);
          assume (word_last[x] == held_last[x]);
          assume (seg_valid[x] == held_seg_valid[x]);
          assume (seg_words[x] == held_seg_words[x]);
        end
        if (seg_valid[x])
          assume (seg_words[x] >= 4'd2);
      end
    end
  end

  // Markers: released once every lane shows one, or by an abort, which the
  // reset sequencer raises only with the readers held
  always @* begin
    if (release_markers)
      assume ((&marker_seen) || !enable);
  end

  // Lists: a request is accepted only while posted, and a segment's chunk
  // is answered after its request was accepted, while the reader waits
  always @(posedge axi_clk) begin
    if (!axi_reset_n)
      waiting <= 1'b0;
    else if (response_valid)
      waiting <= 1'b0;
    else if (request_valid && request_accept && !request_single)
      waiting <= 1'b1;
  end

  always @* begin
    if (request_accept)
      assume (request_valid);
    if (response_valid)
      assume (waiting && state == READER_ALLOCATE);
  end

  // Properties of the RTL, and the steps that make them inductive
  always @* begin
    if (reset_seen && axi_reset_n && !first) begin
`ifdef CHECK_HEAD
      head_pops: assert (state != READER_HEAD || pop);
      idle_not_ready: assert (state != READER_IDLE || !ready);
      head_ready: assert (state != READER_HEAD || ready);
`endif
`ifdef CHECK_TRAILER
      trailer_length: assert (!(state == READER_TAIL && pop) || request_length == 4'd1);
      tail_length: assert (state != READER_TAIL || request_length == 4'd1);
      short_head_length: assert (!(state == READER_HEAD && place_left == 4'd0) || request_length == 4'd1);
      single_length: assert (!(request_valid && request_single) || request_length == 4'd1);
      long_request: assert (!(request_valid && !request_single) || long_head || state == READER_ALLOCATE);
      waiting_state: assert (!waiting || (!request_valid && (long_head || state == READER_ALLOCATE)));
`endif
`ifdef CHECK_REACH
      head_reached: cover (state == READER_HEAD && pop);
      trailer_reached: cover (state == READER_TAIL && pop && request_valid == 1'b0);
`endif
    end
  end

endmodule

bind bin_drainer_reader reader_environment u_environment (
  .axi_clk         (axi_clk),
  .axi_reset_n     (axi_reset_n),
  .enable          (enable),
  .release_markers (release_markers),
  .seg_valid       (seg_valid),
  .seg_words       (seg_words),
  .word_valid      (word_valid),
  .word_data       (word_data),
  .word_last       (word_last),
  .word_ready      (word_ready),
  .marker_seen     (marker_seen),
  .request_valid   (request_valid),
  .request_accept  (request_accept),
  .request_single  (request_single),
  .request_length  (request_length),
  .response_valid  (response_valid),
  .state           (state),
  .ready           (ready),
  .place_left      (place_left),
  .pop             (pop)
);
