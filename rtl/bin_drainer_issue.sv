// ============================================================================
// bin_drainer_issue.sv    Beat arbitration, address and outstanding count
// ============================================================================

module bin_drainer_issue (
  input  logic              axi_clk,
  input  logic              axi_reset_n,
  input  logic [30:0]       pool_base,
  input  logic [18:0]       pool_base_carry,
  input  logic [27:0]       table_base,

  // Beats of the readers
  input  logic [1:0]        beat_valid,
  input  logic [1:0][255:0] beat_data,
  input  logic [1:0][3:0]   beat_lanes,
  input  logic [1:0][11:0]  beat_chunk,
  input  logic [1:0][3:0]   beat_index,
  output logic [1:0]        beat_taken,

  // One-word records straight from the pointer pipes
  input  logic [1:0]        single_valid,
  input  logic [1:0][63:0]  single_record,
  input  logic [1:0][11:0]  single_chunk,
  input  logic [1:0][5:0]   single_word,
  input  logic [1:0][11:0]  single_other,
  input  logic [1:0]        single_link,
  output logic [1:0]        single_taken,

  // Pointer table and done word
  input  logic              table_valid,
  input  logic [6:0]        table_address,
  input  logic [127:0]      table_data,
  output logic              table_taken,
  input  logic              done_valid,
  input  logic [63:0]       done_word,
  output logic              done_taken,

  // Stage toward the register slice
  output logic              offer_valid,
  output logic [39:5]       offer_addr,
  output logic [255:0]      offer_data,
  output logic [3:0]        offer_lanes,
  input  logic              offer_room,
  input  logic              response_fire,
  output logic              quiet
);

  // Every beat is a burst of its own, so the limit counts beats
  localparam int OUTSTANDING_LIMIT = 32;

  logic [5:0]       outstanding;
  logic [1:0]       link_sent;
  logic [1:0]       single_is_link;
  logic [1:0][63:0] single_data;
  logic [1:0][3:0]  single_lanes;
  logic [1:0][30:0] record_base;
  logic [1:0][30:0] other_base;
  logic [1:0][3:0]  single_beat_index;
  logic [3:0][30:0] source_base;
  logic [3:0][3:0]  source_index;
  logic [3:0][3:0]  source_lanes;

  logic [3:0]       request;
  logic [3:0]       upper_request;
  logic [3:0]       pick_request;
  logic [3:0]       grant;
  logic [1:0]       last_grant;
  logic             table_grant;
  logic             done_grant;
  logic             any_grant;
  logic [39:5]      grant_addr;
  logic [3:0]       grant_lanes;

  logic             held_valid;
  logic [3:0]       held_source;
  logic             held_table;
  logic             held_done;
  logic [1:0]       held_link;
  logic [39:5]      held_addr;
  logic [3:0]       held_lanes;
  logic             push;
  logic             hold_load;

  // ==========================================================================
  // Sources
  // ==========================================================================

  // Link word first when the tail chunk is full
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      single_is_link[p] = single_link[p] & ~link_sent[p];
      if (single_is_link[p]) begin
        single_data[p]       = {1'b1, 51'd0, single_chunk[p]};
        single_lanes[p]      = 4'b1000;
        single_beat_index[p] = 4'd15;
      end else begin
        single_data[p]       = single_record[p];
        single_lanes[p]      = 4'b0001 << single_word[p][1:0];
        single_beat_index[p] = single_word[p][5:2];
      end
    end
  end

  // Chunk addresses, one adder a source, with the upper base bits already
  // incremented so that no carry runs past bit 20
  function automatic logic [30:0] chunk_address(input logic [30:0] base, input logic [18:0] base_carry, input logic [11:0] chunk);
    logic [12:0] low;
    low = {1'b0, base[11:0]} + {1'b0, chunk};
    return {low[12] ? base_carry : base[30:12], low[11:0]};
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_base[r]      = chunk_address(pool_base, pool_base_carry, single_chunk[r]);
      other_base[r]       = chunk_address(pool_base, pool_base_carry, single_other[r]);
      source_base[r]      = chunk_address(pool_base, pool_base_carry, beat_chunk[r]);
      source_index[r]     = beat_index[r];
      source_lanes[r]     = beat_lanes[r];
      source_base[2 + r]  = single_is_link[r] ? other_base[r] : record_base[r];
      source_index[2 + r] = single_beat_index[r];
      source_lanes[2 + r] = single_lanes[r];
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // A granted beat waits a cycle in the source, with its address held
  // here, before it is offered to the stage. The held source is left out of
  // the next grant.
  assign offer_valid = held_valid & (outstanding < 6'(OUTSTANDING_LIMIT));
  assign push        = offer_valid & offer_room;
  assign hold_load   = ~held_valid | push;

  assign request       = {single_valid, beat_valid} & ~(held_source & {4{held_valid}});
  assign upper_request = request & (4'b1110 << last_grant);
  assign pick_request  = (upper_request != 4'd0) ? upper_request : request;
  assign grant         = pick_request & (~pick_request + 4'd1);
  assign table_grant   = (request == 4'd0) & table_valid & ~(held_valid & held_table);
  assign done_grant    = (request == 4'd0) & ~table_valid & done_valid & ~(held_valid & held_done);
  assign any_grant     = (grant != 4'd0) | table_grant | done_grant;

  // Beat addresses, in 32-byte units. A table word fills half a beat.
  always_comb begin
    grant_addr  = '0;
    grant_lanes = 4'd0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        grant_addr  = grant_addr | {source_base[s], source_index[s]};
        grant_lanes = grant_lanes | source_lanes[s];
      end
    end
    if (table_grant) begin
      grant_addr  = {table_base, 1'b0, table_address[6:1]};
      grant_lanes = table_address[0] ? 4'b1100 : 4'b0011;
    end
    if (done_grant) begin
      grant_addr  = {table_base, 1'b1, 6'd0};
      grant_lanes = 4'b0001;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      held_valid <= 1'b0;
      last_grant <= 2'd3;
      link_sent  <= 2'd0;
    end else begin
      if (hold_load) begin
        held_valid <= any_grant;
      end
      for (int s = 0; s < 4; s++) begin
        if (hold_load && grant[s]) begin
          last_grant <= 2'(s);
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (push && held_source[2 + p]) begin
          link_sent[p] <= held_link[p];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (hold_load) begin
      held_source <= grant;
      held_table  <= table_grant;
      held_done   <= done_grant;
      held_link   <= single_is_link;
      held_addr   <= grant_addr;
      held_lanes  <= grant_lanes;
    end
  end

  assign beat_taken   = {2{push}} & held_source[1:0];
  assign single_taken = {2{push}} & held_source[3:2] & ~held_link;
  assign table_taken  = push & held_table;
  assign done_taken   = push & held_done;

  // ==========================================================================
  // Beat to the stage
  // ==========================================================================

  always_comb begin
    offer_data = 256'd0;
    for (int r = 0; r < 2; r++) begin
      if (held_source[r]) begin
        offer_data = offer_data | beat_data[r];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (held_source[2 + p]) begin
        offer_data = offer_data | {4{single_data[p]}};
      end
    end
    if (held_table) begin
      offer_data = offer_data | {2{table_data}};
    end
    // The done word's strobe enables lane 0 alone. The pool fields (bits
    // [30:18]) go there only, and lanes 1 to 3 carry bits [17:0] under the
    // closed strobe.
    if (held_done) begin
      offer_data = offer_data | {{3{done_word & 64'h0000_0000_0003_ffff}}, done_word};
    end
  end

  assign offer_addr  = held_addr;
  assign offer_lanes = held_lanes;
  assign quiet       = outstanding == 6'd0;

  // ==========================================================================
  // Outstanding bursts
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'd0, push} - {5'd0, response_fire};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Flops power up at random, and the reset reaches this logic only through
  // its synchronizers, so the check waits for the first reset
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The sweep starts only when both readers, the list pipes and the bursts
  // are idle, so a waiting table entry has the stage to itself and
  // table_taken needs no other qualifier than held_table
  table_alone: assert property (@(posedge axi_clk) disable iff (!reset_seen || axi_reset_n !== 1'b1)
    push && !held_table |-> !table_valid);
`endif

endmodule
