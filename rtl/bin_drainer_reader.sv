// ============================================================================
// bin_drainer_reader.sv    Segment reader and beat builder for four lanes
// ============================================================================

module bin_drainer_reader (
  input  logic             axi_clk,
  input  logic             axi_reset_n,
  input  logic             enable,
  input  logic             release_markers,

  // Four lanes
  input  logic [3:0]       seg_valid,
  input  logic [3:0][3:0]  seg_words,
  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word_data,
  input  logic [3:0]       word_last,
  output logic [3:0]       word_ready,
  output logic [3:0]       marker_seen,
  output logic             idle,

  // Allocation request
  output logic             request_valid,
  input  logic             request_accept,
  output logic [7:0]       request_bin,
  output logic [3:0]       request_length,
  output logic             request_single,
  output logic [56:0]      request_record,

  // Allocation result
  input  logic             response_valid,
  input  logic             response_drop,
  input  logic [11:0]      response_chunk,
  input  logic [5:0]       response_word,
  input  logic [11:0]      response_other,
  input  logic             response_link,

  // Beat to the issue stage
  output logic             beat_valid,
  output logic [3:0][63:0] beat_data,
  output logic [3:0]       beat_lanes,
  output logic [11:0]      beat_chunk,
  output logic [3:0]       beat_index,
  input  logic             beat_taken
);

  typedef enum logic [3:0] {
    READER_IDLE,
    READER_HEAD,
    READER_TAIL,
    READER_ALLOCATE,
    READER_RESERVE,
    READER_LINK,
    READER_BODY,
    READER_FINISH,
    READER_DISCARD
  } reader_state_t;

  reader_state_t    state;
  reader_state_t    state_next;
  logic [1:0]       lane;
  logic [1:0]       lane_next;
  logic             ready;
  logic             ready_next;
  logic [3:0]       marker;
  logic [3:0]       marker_next;
  logic [24:0]      header;
  logic [24:0]      header_next;
  logic [3:0]       place_left;
  logic [3:0]       place_left_next;
  logic [11:0]      start_chunk;
  logic [11:0]      start_chunk_next;
  logic [5:0]       start_word;
  logic [5:0]       start_word_next;
  logic [11:0]      other_chunk;
  logic [11:0]      other_chunk_next;
  logic             link_first;
  logic             link_first_next;
  logic [11:0]      current_chunk;
  logic [11:0]      current_chunk_next;
  logic [5:0]       position;
  logic [5:0]       position_next;
  logic             word0_apart;
  logic             word0_apart_next;
  logic [63:0]      spare;
  logic [63:0]      spare_next;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             beat_valid_next;
  logic [3:0][63:0] beat_data_next;
  logic [3:0]       beat_lanes_next;
  logic [11:0]      beat_chunk_next;
  logic [3:0]       beat_index_next;
  logic             request_valid_next;
  logic [7:0]       request_bin_next;
  logic [3:0]       request_length_next;
  logic             request_single_next;
  logic [56:0]      request_record_next;
  logic             select_segment;

  logic [3:0]       eligible;
  logic [3:0]       candidate;
  logic [3:0]       lane_open;
  logic [3:0]       lane_marker;
  logic [3:0]       lane_popped;
  logic             markers_released;
  logic [3:0]       short_segment;
  logic [3:0]       short_open;
  logic [3:0][3:0]  payload_words;
  logic [3:0][3:0]  record_words;
  logic [1:0]       choice;
  logic [24:0]      head_header;
  logic [63:0]      in_word;
  logic             in_last;
  logic             pop;
  logic             place;
  logic [63:0]      place_word;
  logic             beat_free;
  logic [63:0]      record_word;
  logic [63:0]      closing_word;
  logic             start_body;
  logic             allocated;
  logic             reserve;
  logic [11:0]      reserve_chunk;
  logic [5:0]       reserve_word;

  assign word_ready  = {4{ready}} & (4'b0001 << lane);
  assign marker_seen = marker;
  assign idle        = (state == READER_IDLE) & ~request_valid & ~beat_valid;

  assign in_word      = word_data[lane];
  assign in_last      = word_last[lane];
  assign pop          = ready & word_valid[lane];
  assign beat_free    = ~beat_valid | beat_taken;
  assign record_word  = {request_record[56:25], 7'd0, header};
  assign closing_word = {in_word[31:0], 7'd0, header};
  assign place_word   = spare_valid ? spare : in_word;

  // Round robin over the lanes. A segment with payload asks for its chunk
  // when it is chosen, so it waits until the previous request was taken.
  function automatic logic [1:0] next_lane(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    logic [1:0] index;
    pick = last;
    for (int step = 4; step >= 1; step--) begin
      index = last + step[1:0];
      if (request[index]) begin
        pick = index;
      end
    end
    return pick;
  endfunction

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      short_segment[x] = seg_words[x] <= 4'd2;
      payload_words[x] = seg_words[x] - 4'd2;
      record_words[x]  = seg_words[x] - 4'd1;
    end
  end

  // Lane state is registered before the choice, and a lane popped in the
  // previous cycle is left out, because its registered state is stale
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      lane_open        <= 4'd0;
      lane_popped      <= 4'd0;
      markers_released <= 1'b0;
    end else begin
      lane_open        <= seg_valid & word_valid;
      lane_popped      <= word_ready & word_valid;
      markers_released <= release_markers;
    end
  end

  always_ff @(posedge axi_clk) begin
    short_open <= short_segment;
    for (int x = 0; x < 4; x++) begin
      lane_marker[x] <= word_data[x][63];
    end
  end

  assign eligible       = {4{enable & ~markers_released}} & lane_open & ~lane_popped & ~marker & (short_open | {4{~request_valid}});
  assign candidate      = eligible & ~lane_marker;
  assign choice         = next_lane(candidate, lane);
  assign head_header    = word_data[choice][24:0];
  assign select_segment = (state == READER_IDLE) & (|candidate);

  // The allocation result is used once the beat register is free
  assign allocated     = (state == READER_ALLOCATE) & response_valid;
  assign start_body    = ((allocated & ~response_drop & ~response_link) | ((state == READER_RESERVE) & ~link_first)) & beat_free;
  assign reserve       = start_body | ((state == READER_LINK) & beat_taken);
  assign reserve_chunk = (state == READER_ALLOCATE) ? response_chunk : start_chunk;
  assign reserve_word  = (state == READER_ALLOCATE) ? response_word : start_word;

  always_comb begin
    state_next          = state;
    lane_next           = lane;
    marker_next         = marker;
    header_next         = header;
    place_left_next     = place_left;
    start_chunk_next    = start_chunk;
    start_word_next     = start_word;
    other_chunk_next    = other_chunk;
    link_first_next     = link_first;
    current_chunk_next  = current_chunk;
    position_next       = position;
    word0_apart_next    = word0_apart;
    spare_next          = spare;
    spare_valid_next    = spare_valid;
    beat_valid_next     = beat_valid;
    beat_data_next      = beat_data;
    beat_lanes_next     = beat_lanes;
    beat_chunk_next     = beat_chunk;
    beat_index_next     = beat_index;
    request_valid_next  = request_valid & ~request_accept;
    request_bin_next    = request_bin;
    request_length_next = request_length;
    request_single_next = request_single;
    request_record_next = request_record;
    place               = 1'b0;

    if (beat_valid && beat_taken) begin
      beat_valid_next = 1'b0;
      beat_lanes_next = 4'd0;
    end

    case (state)
      READER_IDLE: begin
        // Every lane is at a segment boundary here, so a head word with bit
        // 63 set is a marker
        marker_next = marker | (eligible & lane_marker);
        if (select_segment) begin
          state_next = READER_HEAD;
          // A segment with payload is never empty, so its chunk is
          // requested while the header is still at the lane head
          if (!short_open[choice]) begin
            request_valid_next = 1'b1;
          end
        end
        // Head of the chosen lane, taken in every idle cycle
        lane_next       = choice;
        header_next     = head_header;
        place_left_next = payload_words[choice];
        if (!request_valid) begin
          request_bin_next    = head_header[24:17];
          request_single_next = 1'b0;
          request_length_next = record_words[choice];
        end
      end

      READER_HEAD: begin
        if (pop) begin
          state_next = (place_left == 4'd0) ? READER_TAIL : READER_ALLOCATE;
        end
      end

      READER_TAIL: begin
        if (pop) begin
          state_next          = READER_IDLE;
          request_bin_next    = header[24:17];
          request_single_next = 1'b1;
          request_length_next = 4'd1;
          request_record_next = {in_word[31:0], header};
          // A bin whose rows are all empty leaves no record
          request_valid_next = in_word[31:0] != 32'd0;
        end
      end

      READER_ALLOCATE: begin
        if (response_valid) begin
          start_chunk_next = response_chunk;
          start_word_next  = response_word;
          other_chunk_next = response_other;
          link_first_next  = response_link;
          if (response_drop) begin
            state_next = READER_DISCARD;
          end else if (!start_body) begin
            state_next = READER_RESERVE;
          end
        end
      end

      READER_RESERVE: begin
        if (link_first && beat_free) begin
          // The old tail chunk is full, so its link word goes out alone
          state_next        = READER_LINK;
          beat_valid_next   = 1'b1;
          beat_data_next[3] = {1'b1, 51'd0, start_chunk};
          beat_lanes_next   = 4'b1000;
          beat_chunk_next   = other_chunk;
          beat_index_next   = 4'd15;
        end
      end

      READER_BODY: begin
        if (pop && in_last) begin
          // The request was answered, so its record field keeps the kinds
          request_record_next[56:25] = in_word[31:0];
          if (!word0_apart) begin
            // Word 0 closes its first beat
            beat_data_next[start_word[1:0]]  = closing_word;
            beat_lanes_next[start_word[1:0]] = 1'b1;
            beat_valid_next                  = 1'b1;
            beat_chunk_next                  = start_chunk;
            beat_index_next                  = start_word[5:2];
            state_next                       = READER_IDLE;
          end else begin
            state_next = READER_FINISH;
            if (!beat_valid && beat_lanes != 4'd0) begin
              beat_valid_next = 1'b1;
              beat_chunk_next = current_chunk;
              beat_index_next = position[5:2];
            end
          end
        end else if (pop && !beat_free) begin
          spare_next       = in_word;
          spare_valid_next = 1'b1;
        end else if ((pop || spare_valid) && beat_free) begin
          place            = 1'b1;
          spare_valid_next = 1'b0;
        end
      end

      READER_FINISH: begin
        // Word 0 has a beat of its own, because its first beat went out
        // before the trailer arrived
        if (beat_free) begin
          beat_data_next[start_word[1:0]]  = record_word;
          beat_lanes_next                  = 4'd0;
          beat_lanes_next[start_word[1:0]] = 1'b1;
          beat_valid_next                  = 1'b1;
          beat_chunk_next                  = start_chunk;
          beat_index_next                  = start_word[5:2];
          state_next                       = READER_IDLE;
        end
      end

      READER_DISCARD: begin
        if (pop && in_last) begin
          state_next = READER_IDLE;
        end
      end

      default: begin
      end
    endcase

    // Word 0 is reserved and the payload follows it
    if (reserve) begin
      state_next         = READER_BODY;
      start_chunk_next   = reserve_chunk;
      start_word_next    = reserve_word;
      current_chunk_next = reserve_chunk;
      position_next      = reserve_word + 6'd1;
      word0_apart_next   = 1'b0;
      if (reserve_word == 6'd62) begin
        beat_valid_next    = 1'b1;
        beat_data_next[3]  = {1'b1, 51'd0, other_chunk_next};
        beat_lanes_next    = 4'b1000;
        beat_chunk_next    = reserve_chunk;
        beat_index_next    = 4'd15;
        current_chunk_next = other_chunk_next;
        position_next      = 6'd0;
        word0_apart_next   = 1'b1;
      end else if (reserve_word[1:0] == 2'd3) begin
        word0_apart_next = 1'b1;
      end
    end

    // Payload word into its lane
    if (place) begin
      beat_data_next[position[1:0]]  = place_word;
      beat_lanes_next[position[1:0]] = 1'b1;
      place_left_next                = place_left - 4'd1;
      if (position == 6'd62 && place_left != 4'd1) begin
        // Word 62 is the last record word of a chunk and the link fills 63
        beat_data_next[3]  = {1'b1, 51'd0, other_chunk};
        beat_lanes_next[3] = 1'b1;
        beat_valid_next    = 1'b1;
        beat_chunk_next    = current_chunk;
        beat_index_next    = 4'd15;
        current_chunk_next = other_chunk;
        position_next      = 6'd0;
        word0_apart_next   = 1'b1;
      end else if (position[1:0] == 2'd3) begin
        beat_valid_next  = 1'b1;
        beat_chunk_next  = current_chunk;
        beat_index_next  = position[5:2];
        position_next    = position + 6'd1;
        word0_apart_next = 1'b1;
      end else begin
        position_next = position + 6'd1;
      end
    end

    if (release_markers) begin
      marker_next = 4'd0;
    end

    // Lane ready is registered. The trailer of a two-word segment posts a
    // request, so it is taken only while the request register is free.
    case (state)
      READER_IDLE:     ready_next = select_segment;
      READER_HEAD:     ready_next = ~pop | ((place_left == 4'd0) & ~request_valid);
      READER_TAIL:     ready_next = ~pop & ~request_valid;
      READER_ALLOCATE: ready_next = reserve;
      READER_RESERVE:  ready_next = reserve;
      READER_LINK:     ready_next = reserve;
      READER_BODY:     ready_next = ~spare_valid_next & ~(pop & in_last);
      READER_DISCARD:  ready_next = ~(pop & in_last);
      default:         ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      state         <= READER_IDLE;
      lane          <= 2'd0;
      ready         <= 1'b0;
      marker        <= 4'd0;
      spare_valid   <= 1'b0;
      beat_valid    <= 1'b0;
      beat_lanes    <= 4'd0;
      request_valid <= 1'b0;
    end else begin
      state         <= state_next;
      lane          <= lane_next;
      ready         <= ready_next;
      marker        <= marker_next;
      spare_valid   <= spare_valid_next;
      beat_valid    <= beat_valid_next;
      beat_lanes    <= beat_lanes_next;
      request_valid <= request_valid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    header         <= header_next;
    place_left     <= place_left_next;
    start_chunk    <= start_chunk_next;
    start_word     <= start_word_next;
    other_chunk    <= other_chunk_next;
    link_first     <= link_first_next;
    current_chunk  <= current_chunk_next;
    position       <= position_next;
    word0_apart    <= word0_apart_next;
    spare          <= spare_next;
    beat_data      <= beat_data_next;
    beat_chunk     <= beat_chunk_next;
    beat_index     <= beat_index_next;
    request_bin    <= request_bin_next;
    request_length <= request_length_next;
    request_single <= request_single_next;
    request_record <= request_record_next;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The chosen lane's word was valid in the cycle before the select and was
  // popped in neither cycle, and the buffer holds it until it is popped, so
  // the head state always pops
  head_pops: assert property (@(posedge axi_clk) disable iff (!reset_seen || axi_reset_n !== 1'b1)
    state == READER_HEAD |-> pop);

  // The length of a two-word segment is loaded when it is chosen. A request
  // still pending then is an earlier trailer's, because a longer request is
  // accepted before the reader leaves READER_ALLOCATE.
  trailer_length: assert property (@(posedge axi_clk) disable iff (!reset_seen || axi_reset_n !== 1'b1)
    state == READER_TAIL && pop |-> request_length == 4'd1);
`endif

endmodule
