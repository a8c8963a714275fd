// ============================================================================
// bin_wbuf.sv    Two-clock record buffer of one tile
// ============================================================================

module bin_wbuf (
  input  logic        scan_en,

  // Write side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        pointer_reset_n,
  input  logic        write_ready,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        record_last,
  output logic        record_credit,

  // Read side
  input  logic        axi_clk,
  input  logic        read_reset_n,
  output logic        lane_seg_valid,
  output logic [3:0]  lane_seg_words,
  output logic        lane_word_valid,
  output logic [63:0] lane_word_data,
  output logic        lane_word_last,
  input  logic        lane_word_ready
);

  // Gray code of the word pointers (8 bits) and length pointers (5 bits)
  function automatic logic [7:0] word_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] word_from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [4:0] length_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] length_from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Write side (core_clk)
  // ==========================================================================

  logic [7:0] write_pointer;
  logic [4:0] length_write_pointer;
  logic [4:0] length_write_gray;
  logic [3:0] segment_words;
  logic [3:0] length_entry [16];
  logic       segment_end;

  assign segment_end = record_valid & record_last;

  // Write pointers
  // Only the fabric reset and the pointer-clear handshake move these. A core
  // reset alone leaves them, so published segments stay readable until the
  // fabric side has finished its bursts.
  always_ff @(posedge core_clk) begin
    if (!pointer_reset_n) begin
      write_pointer        <= '0;
      length_write_pointer <= '0;
      length_write_gray    <= '0;
    end else begin
      write_pointer        <= write_pointer + {7'd0, record_valid};
      length_write_pointer <= length_write_pointer + {4'd0, segment_end};
      length_write_gray    <= length_to_gray(length_write_pointer);
    end
  end

  // Open segment length
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      segment_words <= '0;
    end else if (record_valid) begin
      segment_words <= record_last ? 4'd0 : segment_words + 4'd1;
    end
  end

  // Segment-length entries
  // One gate for all sixteen, which are written once a segment
  logic length_clock;

  cell_clock_gate u_length_gate (
    .clock       (core_clk),
    .enable      (segment_end),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    length_entry[length_write_pointer[3:0]] <= segment_words + 4'd1;
  end

  // Read pointers seen from the write side
  logic [7:0] read_gray_sync;
  logic [4:0] length_read_gray_sync;
  logic [7:0] read_pointer;
  logic [4:0] length_read_pointer;
  logic [7:0] fetch_gray;
  logic [4:0] fetch_length_gray;

  cell_sync #(.WIDTH(8)) u_read_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (fetch_gray),
    .q       (read_gray_sync)
  );

  cell_sync #(.WIDTH(5)) u_length_read_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (fetch_length_gray),
    .q       (length_read_gray_sync)
  );

  always_ff @(posedge core_clk) begin
    read_pointer        <= word_from_gray(read_gray_sync);
    length_read_pointer <= length_from_gray(length_read_gray_sync);
  end

  // Credit grant
  // The credit pointers run ahead of the write pointers by the credits still
  // out, so each distance to a read pointer counts reservations and stored
  // entries together. The pointers take a grant one cycle late, from the
  // credit flop, and the limits count that grant instead, which keeps the
  // grant off the pointer adders.
  logic [7:0] credit_pointer;
  logic [4:0] length_credit_pointer;
  logic [7:0] words_committed;
  logic [4:0] lengths_committed;
  logic       word_room;
  logic       length_room;
  logic       grant;
  logic       length_returned;

  assign words_committed   = credit_pointer - read_pointer;
  assign lengths_committed = length_credit_pointer - length_read_pointer;
  assign word_room         = record_credit ? (words_committed < 8'd127) : (words_committed < 8'd128);
  assign length_room       = record_credit ? (lengths_committed < 5'd15) : (lengths_committed < 5'd16);
  assign grant             = write_ready & word_room & length_room;
  assign length_returned   = record_valid & ~record_last;

  always_ff @(posedge core_clk) begin
    if (!pointer_reset_n) begin
      credit_pointer        <= '0;
      length_credit_pointer <= '0;
    end else begin
      credit_pointer <= credit_pointer + {7'd0, record_credit};
      if (record_credit && !length_returned) begin
        length_credit_pointer <= length_credit_pointer + 5'd1;
      end else if (!record_credit && length_returned) begin
        length_credit_pointer <= length_credit_pointer - 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      record_credit <= 1'b0;
    end else begin
      record_credit <= grant;
    end
  end

  // ==========================================================================
  // Buffer SRAM
  // ==========================================================================

  logic        read_issue;
  logic [7:0]  fetch_pointer;
  logic [63:0] read_data;

  bin_wbuf_ram u_ram (
    .write_clk     (core_clk),
    .write_enable  (record_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (record_data),
    .read_clk      (axi_clk),
    .read_enable   (read_issue),
    .read_address  (fetch_pointer[6:0]),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Read side (axi_clk)
  // ==========================================================================

  logic [4:0] length_write_gray_sync;

  cell_sync #(.WIDTH(5)) u_length_write_sync (
    .clk     (axi_clk),
    .reset_n (1'b1),
    .d       (length_write_gray),
    .q       (length_write_gray_sync)
  );

  // Word fetch
  // A segment is fetched only once its length entry is published, so every
  // word and length read here was written at least two fabric cycles before.
  // The entry is free again once its length is loaded. Words read and not
  // yet taken by the drainer are counted in their own register, to keep the
  // drainer's ready off long paths.
  logic [4:0]  fetch_length_pointer;
  logic [3:0]  fetch_remaining;
  logic        fetch_published;
  logic        fetch_load;
  logic        read_pending;
  logic        read_pending_last;
  logic        capture_valid;
  logic        capture_last;
  logic [63:0] capture_data;
  logic [3:0]  loaded_words [4];
  logic [1:0]  queue_count;
  logic [1:0]  reserved;
  logic        word_pop;

  assign fetch_published = fetch_length_gray != length_write_gray_sync;
  assign read_issue      = (fetch_remaining != 4'd0) & ((reserved != 2'd2) | word_pop);
  assign fetch_load      = fetch_published & ((fetch_remaining == 4'd0) | ((fetch_remaining == 4'd1) & read_issue));

  always_ff @(posedge axi_clk) begin
    if (!read_reset_n) begin
      fetch_length_pointer <= '0;
      fetch_length_gray    <= '0;
      fetch_remaining      <= '0;
      fetch_pointer        <= '0;
      fetch_gray           <= '0;
      reserved             <= '0;
    end else begin
      if (fetch_load) begin
        fetch_length_pointer <= fetch_length_pointer + 5'd1;
        fetch_length_gray    <= length_to_gray(fetch_length_pointer + 5'd1);
        fetch_remaining      <= length_entry[fetch_length_pointer[3:0]];
      end else begin
        fetch_remaining <= fetch_remaining - {3'd0, read_issue};
      end
      fetch_pointer <= fetch_pointer + {7'd0, read_issue};
      fetch_gray    <= word_to_gray(fetch_pointer);
      if (read_issue && !word_pop) begin
        reserved <= reserved + 2'd1;
      end else if (!read_issue && word_pop) begin
        reserved <= reserved - 2'd1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (fetch_load) begin
      loaded_words[fetch_length_pointer[1:0]] <= length_entry[fetch_length_pointer[3:0]];
    end
  end

  // Read data capture
  // The macro's data arrives late in the cycle, so it goes straight into a
  // register and the queue takes it from there. The register loads only
  // with a word that was read, and is read only with capture_valid.
  logic capture_clock;

  always_ff @(posedge axi_clk) begin
    if (!read_reset_n) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending  <= read_issue;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge axi_clk) begin
    read_pending_last <= fetch_remaining == 4'd1;
  end

  cell_clock_gate u_capture_gate (
    .clock       (axi_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_last <= read_pending_last;
    capture_data <= read_data;
  end

  // Output queue
  // Two entries hold what was read while the drainer stalls, and an empty
  // queue passes the captured word straight through. The data multiplexer
  // has a select flop of its own, to keep its 64 loads off the control path.
  logic [63:0] queue_front_data;
  logic        queue_front_last;
  logic [63:0] queue_back_data;
  logic        queue_back_last;
  logic        queue_pop;
  logic        queue_push;
  logic [1:0]  queue_slot;
  logic        data_from_queue;

  assign lane_word_valid = (queue_count != 2'd0) | capture_valid;
  assign lane_word_data  = data_from_queue ? queue_front_data : capture_data;
  assign lane_word_last  = (queue_count != 2'd0) ? queue_front_last : capture_last;
  assign word_pop        = lane_word_valid & lane_word_ready;
  assign queue_pop       = word_pop & (queue_count != 2'd0);
  assign queue_push      = capture_valid & ((queue_count != 2'd0) | ~lane_word_ready);
  assign queue_slot      = queue_count - {1'b0, queue_pop};

  always_ff @(posedge axi_clk) begin
    if (!read_reset_n) begin
      queue_count     <= '0;
      data_from_queue <= 1'b0;
    end else begin
      queue_count     <= queue_slot + {1'b0, queue_push};
      data_from_queue <= (queue_slot != 2'd0) | queue_push;
    end
  end

  // Each entry loads through its own gate
  logic front_clock;
  logic back_clock;

  cell_clock_gate u_queue_front_gate (
    .clock       (axi_clk),
    .enable      ((queue_push & (queue_slot == 2'd0)) | queue_pop),
    .test_enable (scan_en),
    .gated_clock (front_clock)
  );

  cell_clock_gate u_queue_back_gate (
    .clock       (axi_clk),
    .enable      (queue_push & (queue_slot == 2'd1)),
    .test_enable (scan_en),
    .gated_clock (back_clock)
  );

  always_ff @(posedge front_clock) begin
    if (queue_push && queue_slot == 2'd0) begin
      queue_front_data <= capture_data;
      queue_front_last <= capture_last;
    end else begin
      queue_front_data <= queue_back_data;
      queue_front_last <= queue_back_last;
    end
  end

  always_ff @(posedge back_clock) begin
    queue_back_data <= capture_data;
    queue_back_last <= capture_last;
  end

  // Head segment
  // Lengths of fetched segments wait in a ring of four. At most two words
  // are read ahead of the drainer, and every fetched segment but the one
  // being fetched still has its last word among them, so no more than three
  // lengths wait.
  logic [1:0] head_slot;
  logic       head_load;
  logic       segment_done;

  assign segment_done = word_pop & lane_word_last;
  assign head_load    = (~lane_seg_valid | segment_done) & (head_slot != fetch_length_pointer[1:0]);

  always_ff @(posedge axi_clk) begin
    if (!read_reset_n) begin
      head_slot      <= '0;
      lane_seg_valid <= 1'b0;
    end else begin
      head_slot <= head_slot + {1'b0, head_load};
      if (head_load) begin
        lane_seg_valid <= 1'b1;
      end else if (segment_done) begin
        lane_seg_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (head_load) begin
      lane_seg_words <= loaded_words[head_slot];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic [7:0] words_stored;
  logic [4:0] lengths_stored;

  assign words_stored   = write_pointer - read_pointer;
  assign lengths_stored = length_write_pointer - length_read_pointer;

  // Flops power up at random, and each reset reaches this logic only through
  // its synchronizers, so the checks of each side wait for its first reset
  bit core_reset_seen;
  bit pointer_reset_seen;
  bit read_reset_seen;
  bit write_reset_seen;

  initial begin
    core_reset_seen    = 1'b0;
    pointer_reset_seen = 1'b0;
    read_reset_seen    = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b0)
      core_reset_seen <= 1'b1;
    if (pointer_reset_n === 1'b0)
      pointer_reset_seen <= 1'b1;
  end

  assign write_reset_seen = core_reset_seen & pointer_reset_seen;

  always @(posedge axi_clk) begin
    if (read_reset_n === 1'b0)
      read_reset_seen <= 1'b1;
  end

  // Write into a full buffer or length FIFO
  assert property (@(posedge core_clk) disable iff (!write_reset_seen || core_reset_n !== 1'b1 || pointer_reset_n !== 1'b1)
    record_valid |-> credit_pointer != write_pointer && words_stored < 8'd128);
  assert property (@(posedge core_clk) disable iff (!write_reset_seen || core_reset_n !== 1'b1 || pointer_reset_n !== 1'b1)
    segment_end |-> lengths_stored < 5'd16);
  assert property (@(posedge core_clk) disable iff (!write_reset_seen || core_reset_n !== 1'b1 || pointer_reset_n !== 1'b1)
    record_valid |-> segment_words < 4'd10);

  // Read-side queue overflow
  assert property (@(posedge axi_clk) disable iff (!read_reset_seen || read_reset_n !== 1'b1)
    queue_push |-> queue_slot != 2'd2);
  assert property (@(posedge axi_clk) disable iff (!read_reset_seen || read_reset_n !== 1'b1)
    lane_word_valid |-> lane_seg_valid);
`endif

endmodule
