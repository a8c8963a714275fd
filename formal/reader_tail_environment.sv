// ============================================================================
// reader_tail_environment.sv    Reader beside its copy with the tail mutant
// ============================================================================

module reader_tail_miter (
  input logic             axi_clk,
  input logic             axi_reset_n,
  input logic             enable,
  input logic             release_markers,
  input logic [3:0]       seg_valid,
  input logic [3:0][3:0]  seg_words,
  input logic [3:0]       word_valid,
  input logic [3:0][63:0] word_data,
  input logic [3:0]       word_last,
  input logic             request_accept,
  input logic             response_valid,
  input logic             response_drop,
  input logic [11:0]      response_chunk,
  input logic [5:0]       response_word,
  input logic [11:0]      response_other,
  input logic             response_link,
  input logic             beat_taken
);

  localparam logic [3:0] READER_IDLE = 4'd0;
  localparam logic [3:0] READER_TAIL = 4'd2;

  // ==========================================================================
  // Both readers on the same inputs
  // ==========================================================================

  typedef struct packed {
    logic [3:0]       word_ready;
    logic [3:0]       marker_seen;
    logic             idle;
    logic             request_valid;
    logic             beat_valid;
    logic [3:0][63:0] beat_data;
    logic [3:0]       beat_lanes;
    logic [11:0]      beat_chunk;
    logic [3:0]       beat_index;
  } control_t;

  typedef struct packed {
    logic [7:0]  bin;
    logic [3:0]  length;
    logic        single;
    logic [56:0] record;
  } request_t;

  control_t original_control;
  control_t mutant_control;
  request_t original_request;
  request_t mutant_request;

  bin_drainer_reader u_original (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .enable          (enable),
    .release_markers (release_markers),
    .seg_valid       (seg_valid),
    .seg_words       (seg_words),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_ready      (original_control.word_ready),
    .marker_seen     (original_control.marker_seen),
    .idle            (original_control.idle),
    .request_valid   (original_control.request_valid),
    .request_accept  (request_accept),
    .request_bin     (original_request.bin),
    .request_length  (original_request.length),
    .request_single  (original_request.single),
    .request_record  (original_request.record),
    .response_valid  (response_valid),
    .response_drop   (response_drop),
    .response_chunk  (response_chunk),
    .response_word   (response_word),
    .response_other  (response_other),
    .response_link   (response_link),
    .beat_valid      (original_control.beat_valid),
    .beat_data       (original_control.beat_data),
    .beat_lanes      (original_control.beat_lanes),
    .beat_chunk      (original_control.beat_chunk),
    .beat_index      (original_control.beat_index),
    .beat_taken      (beat_taken)
  );

  bin_drainer_reader_mutant u_mutant (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n),
    .enable          (enable),
    .release_markers (release_markers),
    .seg_valid       (seg_valid),
    .seg_words       (seg_words),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_ready      (mutant_control.word_ready),
    .marker_seen     (mutant_control.marker_seen),
    .idle            (mutant_control.idle),
    .request_valid   (mutant_control.request_valid),
    .request_accept  (request_accept),
    .request_bin     (mutant_request.bin),
    .request_length  (mutant_request.length),
    .request_single  (mutant_request.single),
    .request_record  (mutant_request.record),
    .response_valid  (response_valid),
    .response_drop   (response_drop),
    .response_chunk  (response_chunk),
    .response_word   (response_word),
    .response_other  (response_other),
    .response_link   (response_link),
    .beat_valid      (mutant_control.beat_valid),
    .beat_data       (mutant_control.beat_data),
    .beat_lanes      (mutant_control.beat_lanes),
    .beat_chunk      (mutant_control.beat_chunk),
    .beat_index      (mutant_control.beat_index),
    .beat_taken      (beat_taken)
  );

  // ==========================================================================
  // Start
  // ==========================================================================
  // The lane and list assumptions are those of the reader proof, bound to
  // the original. Its first cycle and reset flag gate the checks here too,
  // so that both proofs see the same cycles. Both readers power up in the
  // same state, because the registers without reset would otherwise differ
  // between two copies of the same reader.

`define READER_REGISTERS(unit) { \
    unit.state, unit.lane, unit.ready, unit.marker, unit.header, unit.place_left, \
    unit.start_chunk, unit.start_word, unit.other_chunk, unit.link_first, \
    unit.current_chunk, unit.position, unit.word0_apart, unit.spare, unit.spare_valid, \
    unit.beat_valid, unit.beat_data, unit.beat_lanes, unit.beat_chunk, unit.beat_index, \
    unit.request_valid, unit.request_bin, unit.request_single, unit.request_record, \
    unit.lane_open, unit.lane_popped, unit.markers_released, unit.short_open, unit.lane_marker }

  logic first;
  logic checked;

  assign first   = u_original.u_environment.first;
  assign checked = u_original.u_environment.reset_seen && !first;

  // Reset is assumed in the first cycle, so the flag is set from the next
  always @* begin
    started: assert (first || u_original.u_environment.reset_seen);
  end

  always @* begin
    if (first) begin
      assume (`READER_REGISTERS(u_original) == `READER_REGISTERS(u_mutant));
      assume (u_original.request_length == u_mutant.request_length);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The request fields are read by the lists only while request_valid is
  // high. Every other output is compared in every cycle.

  always @* begin
    if (checked) begin
      same_control: assert (original_control == mutant_control);
      if (original_control.request_valid)
        same_request: assert (original_request == mutant_request);
    end
  end

  // ==========================================================================
  // Registers behind the outputs
  // ==========================================================================
  // The two readers differ only in the length that a trailer loads, so
  // every other register agrees. The length is loaded again in every idle
  // cycle without a request, and a reset ends in such a cycle. It is
  // therefore compared here outside the idle state, and in it by the
  // request check while a request is posted. With the trailer invariants of
  // the reader proof this makes the output checks inductive.

  always @* begin
    if (checked) begin
      same_registers: assert (`READER_REGISTERS(u_original) == `READER_REGISTERS(u_mutant));
      if (u_original.state != READER_IDLE)
        same_length: assert (u_original.request_length == u_mutant.request_length);
    end
  end

`ifdef CHECK_REACH
  // A two-word segment chosen while an earlier trailer still waits keeps
  // that trailer's length
  logic chosen_behind;

  always @(posedge axi_clk) begin
    if (u_original.select_segment)
      chosen_behind <= u_original.request_valid;
  end

  always @* begin
    if (checked && axi_reset_n) begin
      trailer_request: cover (u_original.state == READER_TAIL && u_original.pop
        && word_data[u_original.lane][31:0] != 32'd0);
      trailer_behind: cover (u_original.state == READER_TAIL && u_original.pop && chosen_behind);
    end
  end
`endif

`undef READER_REGISTERS

endmodule
