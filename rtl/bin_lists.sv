// ============================================================================
// bin_lists.sv    List pointers, chunk allocator and pointer table
// ============================================================================

module bin_lists (
  input  logic              axi_clk,
  input  logic              axi_reset_n,

  // Pass control
  input  logic              clear,
  input  logic              pass_start,
  input  logic [12:0]       pass_pool_size,
  input  logic              in_pass,
  output logic              overflow,
  output logic              pool_used_up,
  output logic [11:0]       chunks_taken,
  output logic              sweeping,
  output logic              idle,

  // Allocation requests and results, even bin x first
  input  logic [1:0]        request_valid,
  output logic [1:0]        request_accept,
  input  logic [1:0][7:0]   request_bin,
  input  logic [1:0][3:0]   request_length,
  input  logic [1:0]        request_single,
  input  logic [1:0][56:0]  request_record,
  output logic [1:0]        response_valid,
  input  logic [1:0]        response_ready,
  output logic [1:0]        response_single,
  output logic [1:0]        response_drop,
  output logic [1:0][11:0]  response_chunk,
  output logic [1:0][5:0]   response_word,
  output logic [1:0][11:0]  response_other,
  output logic [1:0]        response_link,
  output logic [1:0][56:0]  response_record,

  // Pointer table
  input  logic              dump_start,
  output logic              dump_valid,
  input  logic              dump_ready,
  output logic [6:0]        dump_address,
  output logic [127:0]      dump_data
);

  localparam logic [1:0] PIPE_IDLE   = 2'd0;
  localparam logic [1:0] PIPE_READ   = 2'd1;
  localparam logic [1:0] PIPE_WAIT   = 2'd2;
  localparam logic [1:0] PIPE_UPDATE = 2'd3;

  // ==========================================================================
  // Pointer SRAMs
  // ==========================================================================

  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][6:0]  ram_address;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][63:0] ram_read_data;

  // Bins with even x
  bin_ptr_ram u_ptr0 (
    .clk        (axi_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  // Bins with odd x
  bin_ptr_ram u_ptr1 (
    .clk        (axi_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Reader p asks only pipe p, because its lanes hold the bins with x mod 2
  // equal to p. A request names its bin as {y, x[4:1]}, and x[1] selects the
  // half of the word {y, x[4:2]}.
  logic [1:0][1:0]  pipe_state;
  logic [1:0][7:0]  pipe_bin;
  logic [1:0][3:0]  pipe_length;
  logic [1:0]       pipe_single;
  logic [1:0][56:0] pipe_record;
  logic [1:0]       update_fire;
  logic [1:0]       pipe_load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pipe_load[p] = request_valid[p] & ~sweeping & ((pipe_state[p] == PIPE_IDLE) | ((pipe_state[p] == PIPE_UPDATE) & ~response_valid[p]));
    end
  end

  // A pipe takes the next request while it updates, unless its result is
  // still waiting, which keeps the issue grant out of this path
  assign request_accept = pipe_load;

  // ==========================================================================
  // Read, merge and write
  // ==========================================================================

  // Each SRAM serves one update at a time: read, capture, then merge and
  // write in the same cycle, so a following update of the same word reads
  // only after the write.
  logic [1:0][63:0] read_word;
  logic [1:0][31:0] entry;
  logic [1:0]       entry_valid;
  logic [1:0][11:0] entry_head;
  logic [1:0][11:0] entry_tail;
  logic [1:0][5:0]  entry_word;
  logic [1:0][6:0]  word_sum;
  logic [1:0][6:0]  word_sum_plus;
  logic [1:0]       fits;
  logic [1:0]       crossing;
  logic [1:0]       link_old;
  logic [1:0]       need_chunk;
  logic [1:0]       no_chunk;
  logic [1:0]       take_chunk;
  logic [1:0][11:0] given_chunk;
  logic [1:0]       drop;
  logic [1:0][5:0]  new_word;
  logic [1:0][31:0] new_entry;
  logic [1:0][63:0] merged_word;
  logic [1:0]       update_write;

  logic [11:0]      allocate_next;
  logic [12:0]      allocate_left;
  logic             pool_empty;
  logic             pool_last;

  assign pool_empty = allocate_left == 13'd0;
  assign pool_last  = allocate_left[12:1] == 12'd0;

  // Pool fields of the done word. The allocator counts from chunk 0 at each
  // start, so its next chunk is the number taken, modulo 4,096.
  assign pool_used_up = pool_empty;
  assign chunks_taken = allocate_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      entry[p]         = pipe_bin[p][0] ? read_word[p][63:32] : read_word[p][31:0];
      entry_valid[p]   = entry[p][31];
      entry_head[p]    = entry[p][30:19];
      entry_tail[p]    = entry[p][18:7];
      entry_word[p]    = entry[p][6:1];
      word_sum[p]      = {1'b0, entry_word[p]} + {3'd0, pipe_length[p]};
      word_sum_plus[p] = {1'b0, entry_word[p]} + {3'd0, pipe_length[p]} + 7'd1;
      fits[p]          = entry_valid[p] & ~word_sum[p][6];
      crossing[p]      = entry_valid[p] & word_sum[p][6] & ~(&entry_word[p]);
      link_old[p]      = entry_valid[p] & (&entry_word[p]);
      need_chunk[p]    = ~fits[p];
      update_fire[p]   = (pipe_state[p] == PIPE_UPDATE) & (~response_valid[p] | response_ready[p]);
    end

    // Chunks go out in order, the even SRAM first when both need one
    no_chunk[0]    = pool_empty;
    take_chunk[0]  = update_fire[0] & in_pass & need_chunk[0] & ~pool_empty;
    given_chunk[0] = allocate_next;
    no_chunk[1]    = take_chunk[0] ? pool_last : pool_empty;
    take_chunk[1]  = update_fire[1] & in_pass & need_chunk[1] & ~no_chunk[1];
    given_chunk[1] = take_chunk[0] ? allocate_next + 12'd1 : allocate_next;

    for (int p = 0; p < 2; p++) begin
      drop[p]         = ~in_pass | (need_chunk[p] & no_chunk[p]);
      update_write[p] = update_fire[p] & ~drop[p];
      if (fits[p]) begin
        new_word[p] = word_sum[p][5:0];
      end else if (crossing[p]) begin
        new_word[p] = word_sum_plus[p][5:0];
      end else begin
        new_word[p] = {2'd0, pipe_length[p]};
      end
      new_entry[p][31]    = 1'b1;
      new_entry[p][30:19] = entry_valid[p] ? entry_head[p] : given_chunk[p];
      new_entry[p][18:7]  = fits[p] ? entry_tail[p] : given_chunk[p];
      new_entry[p][6:1]   = new_word[p];
      new_entry[p][0]     = 1'b0;
      merged_word[p]      = pipe_bin[p][0] ? {new_entry[p], read_word[p][31:0]} : {read_word[p][63:32], new_entry[p]};
    end
  end

  // Pipe control
  always_ff @(posedge axi_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!axi_reset_n) begin
        pipe_state[p] <= PIPE_IDLE;
      end else begin
        case (pipe_state[p])
          PIPE_IDLE: begin
            if (pipe_load[p]) begin
              pipe_state[p] <= PIPE_READ;
            end
          end
          PIPE_READ: begin
            pipe_state[p] <= PIPE_WAIT;
          end
          PIPE_WAIT: begin
            pipe_state[p] <= PIPE_UPDATE;
          end
          default: begin
            if (update_fire[p]) begin
              pipe_state[p] <= pipe_load[p] ? PIPE_READ : PIPE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Request held by each pipe
  always_ff @(posedge axi_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pipe_load[p]) begin
        pipe_bin[p]    <= request_bin[p];
        pipe_length[p] <= request_length[p];
        pipe_single[p] <= request_single[p];
        pipe_record[p] <= request_record[p];
      end
    end
  end

  // Results
  always_ff @(posedge axi_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!axi_reset_n) begin
        response_valid[p] <= 1'b0;
      end else if (update_fire[p]) begin
        response_valid[p] <= 1'b1;
      end else if (response_ready[p]) begin
        response_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (update_fire[p]) begin
        response_single[p] <= pipe_single[p];
        response_drop[p]   <= drop[p];
        response_chunk[p]  <= (entry_valid[p] & ~link_old[p]) ? entry_tail[p] : given_chunk[p];
        response_word[p]   <= (entry_valid[p] & ~link_old[p]) ? entry_word[p] : 6'd0;
        response_other[p]  <= crossing[p] ? given_chunk[p] : entry_tail[p];
        response_link[p]   <= link_old[p];
        response_record[p] <= pipe_record[p];
      end
    end
  end

  // ==========================================================================
  // Chunk allocator
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      allocate_next <= 12'd0;
      allocate_left <= 13'd0;
      overflow      <= 1'b0;
    end else if (pass_start) begin
      allocate_next <= 12'd0;
      allocate_left <= pass_pool_size;
      overflow      <= 1'b0;
    end else begin
      // Both sums are formed ahead, so the grants only select one
      case (take_chunk)
        2'b00: begin
          allocate_next <= allocate_next;
          allocate_left <= allocate_left;
        end
        2'b11: begin
          allocate_next <= allocate_next + 12'd2;
          allocate_left <= allocate_left - 13'd2;
        end
        default: begin
          allocate_next <= allocate_next + 12'd1;
          allocate_left <= allocate_left - 13'd1;
        end
      endcase
      if (|(update_fire & {2{in_pass}} & need_chunk & no_chunk)) begin
        overflow <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Clear and table sweep
  // ==========================================================================

  // The table sweep reads one word of each SRAM, clears both in the next
  // cycle and holds their four entries until the issue stage takes them.
  logic       sweep_clear;
  logic       sweep_dump;
  logic [6:0] sweep_address;
  logic [1:0] dump_phase;
  logic       dump_access;

  assign sweeping     = sweep_clear | sweep_dump;
  assign dump_access  = sweep_dump & (dump_phase != 2'd2);
  assign dump_valid   = sweep_dump & (dump_phase == 2'd2);
  assign dump_address = sweep_address;
  assign dump_data    = {read_word[1][63:32], read_word[0][63:32], read_word[1][31:0], read_word[0][31:0]};

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      sweep_clear   <= 1'b1;
      sweep_dump    <= 1'b0;
      sweep_address <= 7'd0;
      dump_phase    <= 2'd0;
    end else if (clear) begin
      sweep_clear   <= 1'b1;
      sweep_dump    <= 1'b0;
      sweep_address <= 7'd0;
    end else if (sweep_clear) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_clear <= 1'b0;
      end
    end else if (dump_start) begin
      sweep_dump    <= 1'b1;
      sweep_address <= 7'd0;
      dump_phase    <= 2'd0;
    end else if (sweep_dump) begin
      if (dump_phase != 2'd2) begin
        dump_phase <= dump_phase + 2'd1;
      end else if (dump_ready) begin
        dump_phase    <= 2'd0;
        sweep_address <= sweep_address + 7'd1;
        if (sweep_address == 7'd127) begin
          sweep_dump <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ram_enable[p] = sweep_clear | dump_access | (pipe_state[p] == PIPE_READ) | update_write[p];
      ram_write[p]  = sweep_clear | (dump_access & dump_phase[0]) | update_write[p];
      if (sweeping) begin
        ram_address[p] = sweep_address;
      end else begin
        ram_address[p] = pipe_bin[p][7:1];
      end
      ram_write_data[p] = sweeping ? 64'd0 : merged_word[p];
    end
  end

  // Read data leaves the macro late in the cycle, so it is registered first
  always_ff @(posedge axi_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pipe_state[p] == PIPE_WAIT || (dump_access && dump_phase[0])) begin
        read_word[p] <= ram_read_data[p];
      end
    end
  end

  assign idle = (pipe_state[0] == PIPE_IDLE) & (pipe_state[1] == PIPE_IDLE) & ~(|response_valid) & ~sweeping;

endmodule
