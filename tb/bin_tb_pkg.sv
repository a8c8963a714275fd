// ============================================================================
// bin_tb_pkg.sv    Testbench state shared by the bench and L2 model
// ============================================================================

package bin_tb_pkg;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // The bench draws from its own generators, so a seed gives the same run in
  // every simulator.

  int unsigned stimulus_state = 32'h1234_5678;
  int unsigned memory_state   = 32'h9abc_def1;

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void seed_all(int unsigned seed);
    stimulus_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    memory_state   = 32'h9abc_def1 ^ (seed * 32'h85eb_ca6b);
    if (stimulus_state == 0)
      stimulus_state = 1;
    if (memory_state == 0)
      memory_state = 1;
  endfunction

  // Uniform in [low, high]
  function automatic int stimulus_range(int low, int high);
    return low + int'(xorshift(stimulus_state) % (high - low + 1));
  endfunction

  function automatic int memory_range(int low, int high);
    return low + int'(xorshift(memory_state) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == 41)
      $display("ERROR at %0.3f ns: further errors not shown", $realtime);
  endfunction

  // ==========================================================================
  // L2 behaviour
  // ==========================================================================
  // Percentages of cycles in which a ready is offered, hold flags that stall a
  // channel outright, and the response delay in fabric cycles.

  int          aw_ready_percent = 100;
  int          w_ready_percent  = 100;
  int          b_delay_max      = 0;
  bit          aw_hold          = 1'b0;
  bit          w_hold           = 1'b0;

  // Burst number (counted from the fabric reset) that gets SLVERR
  longint      error_burst      = -1;

  longint      bursts_accepted  = 0;
  longint      beats_accepted   = 0;
  longint      responses_sent   = 0;
  longint      bursts_open      = 0;

  bin_ref_pkg::bin_l2_memory memory;

  // ==========================================================================
  // Pass areas in L2
  // ==========================================================================
  // Every pass that the bench runs gets a tag with its own pool and table.
  // The state of the tag decides which writes into its areas are legal.

  localparam int TAGS        = 16;
  localparam int TABLE_WORDS = 256;

  // A pass that had ended when a core reset came is CUT until the unit
  // accepts again. By then its table and done word are either complete or
  // absent.
  typedef enum int {
    TAG_FREE,
    TAG_STAGED,
    TAG_RUNNING,
    TAG_ENDED,
    TAG_CUT,
    TAG_DONE,
    TAG_ABORTED,
    TAG_RETIRED
  } tag_state_t;

  tag_state_t      tag_state          [TAGS];
  longint unsigned tag_pool_base      [TAGS];
  int              tag_pool_chunks    [TAGS];
  longint unsigned tag_table_base     [TAGS];
  bit              tag_allow_drops    [TAGS];
  int              tag_order          [TAGS];
  bit              tag_table_answered [TAGS][TABLE_WORDS];
  bit              tag_done_seen      [TAGS];
  logic [63:0]     tag_done_word      [TAGS];
  bit              tag_done_undefined [TAGS];
  bit              tag_error_response [TAGS];
  longint          tag_pool_writes    [TAGS];
  int              tag_pool_open      [TAGS];
  int              tag_table_bursts   [TAGS];
  bit              tag_done_addressed [TAGS];

  int              start_counter = 0;

  // Tags sit 4 MiB apart in the pool area and 68 KiB apart in the table
  // area, with a per-tag chunk offset so that no two pools share an alignment.
  function automatic longint unsigned pool_base_of(int tag);
    return 64'h00F0_0000_0000 + 64'h40_0000 * longint'(tag) + 64'h200 * longint'(tag);
  endfunction

  function automatic longint unsigned table_base_of(int tag);
    return 64'h00A5_0000_0000 + 64'h1_1000 * longint'(tag);
  endfunction

  function automatic void clear_tags();
    for (int t = 0; t < TAGS; t++) begin
      tag_state[t]          = TAG_FREE;
      tag_done_seen[t]      = 1'b0;
      tag_done_undefined[t] = 1'b0;
      tag_error_response[t] = 1'b0;
      tag_pool_open[t]      = 0;
      tag_table_bursts[t]   = 0;
      tag_done_addressed[t] = 1'b0;
    end
  endfunction

  function automatic void define_tag(int tag, int pool_chunks, bit allow_drops);
    if (tag_state[tag] != TAG_FREE)
      fail($sformatf("bench: tag %0d defined twice", tag));
    tag_state[tag]          = TAG_STAGED;
    tag_pool_base[tag]      = pool_base_of(tag);
    tag_pool_chunks[tag]    = (pool_chunks > 4096) ? 4096 : pool_chunks;
    tag_table_base[tag]     = table_base_of(tag);
    tag_allow_drops[tag]    = allow_drops;
    tag_order[tag]          = -1;
    tag_done_seen[tag]      = 1'b0;
    tag_done_undefined[tag] = 1'b0;
    tag_error_response[tag] = 1'b0;
    tag_pool_writes[tag]    = 0;
    tag_pool_open[tag]      = 0;
    tag_table_bursts[tag]   = 0;
    tag_done_addressed[tag] = 1'b0;
    for (int i = 0; i < TABLE_WORDS; i++)
      tag_table_answered[tag][i] = 1'b0;
  endfunction

  function automatic int tag_of_pool(longint unsigned base);
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] != TAG_FREE && tag_pool_base[t] == base)
        return t;
    end
    return -1;
  endfunction

  function automatic int tag_of_table(longint unsigned base);
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] != TAG_FREE && tag_table_base[t] == base)
        return t;
    end
    return -1;
  endfunction

  // Area kinds
  localparam int AREA_NONE  = 0;
  localparam int AREA_POOL  = 1;
  localparam int AREA_TABLE = 2;
  localparam int AREA_DONE  = 3;

  function automatic int area_of(longint unsigned address, output int tag);
    longint unsigned pool_end;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == TAG_FREE)
        continue;
      tag      = t;
      pool_end = tag_pool_base[t] + 512 * longint'(tag_pool_chunks[t]);
      if (address >= tag_pool_base[t] && address < pool_end)
        return AREA_POOL;
      if (address >= tag_table_base[t] && address < tag_table_base[t] + 2048)
        return AREA_TABLE;
      if (address >= tag_table_base[t] + 2048 && address < tag_table_base[t] + 2056)
        return AREA_DONE;
    end
    tag = -1;
    return AREA_NONE;
  endfunction

  function automatic bit table_complete(int tag);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (!tag_table_answered[tag][i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string tag_state_name(tag_state_t state);
    case (state)
      TAG_FREE:    return "free";
      TAG_STAGED:  return "staged";
      TAG_RUNNING: return "running";
      TAG_ENDED:   return "ended";
      TAG_CUT:     return "ended before a core reset";
      TAG_DONE:    return "done";
      TAG_ABORTED: return "aborted";
      default:     return "retired";
    endcase
  endfunction

  function automatic bit tag_open(int tag);
    return tag_state[tag] == TAG_RUNNING || tag_state[tag] == TAG_ENDED || tag_state[tag] == TAG_CUT;
  endfunction

  // One 8-byte word written by the design, checked against the areas. The
  // words of a burst that gets an error response are stored scrambled and
  // marked undefined, so no check can rely on them.
  function automatic void l2_write(longint unsigned address, logic [63:0] data, bit defined);
    int tag;
    int area;

    area = area_of(address, tag);
    if (area == AREA_NONE) begin
      fail($sformatf("stray write of %h at %h, outside every pool, table and done word", data, address));
      return;
    end

    case (tag_state[tag])
      TAG_RUNNING, TAG_ENDED, TAG_CUT: begin
        // Records of a later pass must follow the done word of every earlier one
        for (int t = 0; t < TAGS; t++) begin
          if (tag_open(t) && tag_order[t] < tag_order[tag])
            fail($sformatf("write at %h for the pass of tag %0d before the done word of the earlier pass of tag %0d",
                           address, tag, t));
        end
        if (area == AREA_DONE && tag_state[tag] == TAG_RUNNING)
          fail($sformatf("done word %h at %h before the end of its pass", data, address));
        if (area == AREA_DONE) begin
          tag_done_seen[tag]      = 1'b1;
          tag_done_word[tag]      = data;
          tag_done_undefined[tag] = !defined;
          tag_state[tag]          = TAG_DONE;
        end
        if (area == AREA_POOL)
          tag_pool_writes[tag]++;
      end

      TAG_ABORTED: begin
        // Bursts already issued by an aborted pass may still complete
        if (area != AREA_POOL)
          fail($sformatf("write of %h at %h into the %s of an aborted pass (tag %0d)",
                         data, address, (area == AREA_DONE) ? "done word" : "table", tag));
      end

      default: begin
        fail($sformatf("write of %h at %h into the %s of tag %0d, whose pass is %s",
                       data, address,
                       (area == AREA_POOL) ? "pool" : (area == AREA_TABLE) ? "table" : "done word",
                       tag, tag_state_name(tag_state[tag])));
      end
    endcase

    if (defined)
      memory.write_word(address, data);
    else
      memory.write_undefined(address, data ^ 64'h5a5a_5a5a_a5a5_a5a5);
  endfunction

  // One burst whose write response came back
  function automatic void l2_response(longint unsigned address, int beats, logic [1:0] response);
    int tag;
    int area;
    longint unsigned word_address;

    area = area_of(address, tag);
    if (tag >= 0 && response != 2'b00)
      tag_error_response[tag] = 1'b1;
    if (area == AREA_POOL)
      tag_pool_open[tag]--;

    for (int i = 0; i < 4 * beats; i++) begin
      word_address = address + 8 * longint'(i);
      area = area_of(word_address, tag);
      if (area == AREA_TABLE)
        tag_table_answered[tag][int'((word_address - tag_table_base[tag]) >> 3)] = 1'b1;
    end
  endfunction

  // A burst address, checked when the L2 accepts it. The table follows the
  // responses of every record of its pass, and the done word follows those
  // of the table.
  function automatic void l2_address(longint unsigned address, int beats);
    int tag;
    int area;

    area = area_of(address, tag);
    if (area == AREA_POOL)
      tag_pool_open[tag]++;
    if (area == AREA_TABLE)
      tag_table_bursts[tag]++;
    if (area == AREA_DONE)
      tag_done_addressed[tag] = 1'b1;
    if (area == AREA_TABLE && tag_open(tag)) begin
      if (tag_state[tag] == TAG_RUNNING)
        fail($sformatf("table burst at %h of tag %0d before the end of its pass", address, tag));
      if (tag_pool_open[tag] != 0)
        fail($sformatf("table burst at %h of tag %0d with %0d record bursts unanswered", address, tag, tag_pool_open[tag]));
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == TAG_FREE)
        continue;
      if (tag_table_base[t] + 2048 >= address && tag_table_base[t] + 2048 < address + 32 * longint'(beats)) begin
        if (!table_complete(t))
          fail($sformatf("burst at %h reaches the done word of tag %0d before every table write is answered",
                         address, t));
      end
    end
  endfunction

endpackage
