// ============================================================================
// bin_tb_issue_held.sv    Taken strobes of the issue stage
// ============================================================================

module bin_tb_issue_held;

  timeunit 1ns;
  timeprecision 1ps;

  import bin_tb_pkg::*;

  localparam int OUTSTANDING_LIMIT = 32;
  localparam int TABLE_ENTRIES     = 128;
  localparam int CYCLE_LIMIT       = 200000;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real  axi_period_ns = 0.8333;

  logic axi_clk     = 1'b0;
  logic axi_reset_n = 1'b0;

  initial begin
    #(0.27);
    forever begin
      #(axi_period_ns / 2.0);
      axi_clk = ~axi_clk;
    end
  end

  logic [30:0]       pool_base       = '0;
  logic [18:0]       pool_base_carry = 19'd1;
  logic [27:0]       table_base      = '0;
  logic [1:0]        beat_valid      = '0;
  logic [1:0][255:0] beat_data       = '0;
  logic [1:0][3:0]   beat_lanes      = '0;
  logic [1:0][11:0]  beat_chunk      = '0;
  logic [1:0][3:0]   beat_index      = '0;
  logic [1:0]        beat_taken;
  logic [1:0]        single_valid    = '0;
  logic [1:0][63:0]  single_record   = '0;
  logic [1:0][11:0]  single_chunk    = '0;
  logic [1:0][5:0]   single_word     = '0;
  logic [1:0][11:0]  single_other    = '0;
  logic [1:0]        single_link     = '0;
  logic [1:0]        single_taken;
  logic              table_valid     = 1'b0;
  logic [6:0]        table_address   = '0;
  logic [127:0]      table_data      = '0;
  logic              table_taken;
  logic              done_valid      = 1'b0;
  logic [63:0]       done_word       = '0;
  logic              done_taken;
  logic              offer_valid;
  logic [39:5]       offer_addr;
  logic [255:0]      offer_data;
  logic [3:0]        offer_lanes;
  logic              offer_room      = 1'b0;
  logic              response_fire   = 1'b0;
  logic              quiet;

  bin_drainer_issue dut (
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
    .single_chunk    (single_chunk),
    .single_word     (single_word),
    .single_other    (single_other),
    .single_link     (single_link),
    .single_taken    (single_taken),
    .table_valid     (table_valid),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_taken     (table_taken),
    .done_valid      (done_valid),
    .done_word       (done_word),
    .done_taken      (done_taken),
    .offer_valid     (offer_valid),
    .offer_addr      (offer_addr),
    .offer_data      (offer_data),
    .offer_lanes     (offer_lanes),
    .offer_room      (offer_room),
    .response_fire   (response_fire),
    .quiet           (quiet)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {KIND_BEAT, KIND_RECORD, KIND_LINK, KIND_TABLE, KIND_DONE} kind_t;

  typedef struct {
    kind_t        kind;
    int           port;
    int           serial;
    logic [255:0] data;
    logic [39:5]  addr;
    logic [3:0]   lanes;
  } word_t;

  string       pass_name         = "reset";
  longint      cycle             = 0;
  int          serial            = 0;

  // Settings of the pass
  int          words_left        = 0;
  int          room_percent      = 100;
  int          gap_percent       = 0;
  int          link_percent      = 0;
  int          delay_min         = 1;
  int          delay_max         = 1;
  bit          sweep_request     = 1'b0;
  bit          done_request      = 1'b0;

  // Sources
  word_t       beat_held    [2];
  bit          beat_ready   [2]  = '{1'b0, 1'b0};
  word_t       record_held  [2];
  word_t       link_held    [2];
  bit          record_ready [2]  = '{1'b0, 1'b0};
  bit          link_waiting [2]  = '{1'b0, 1'b0};
  word_t       table_held;
  bit          sweep_active      = 1'b0;
  int          sweep_phase       = 0;
  int          sweep_entries     = 0;
  word_t       done_held;
  bit          done_ready        = 1'b0;

  // Bursts
  int          outstanding       = 0;
  longint      response_due [$];
  int          limit_hits        = 0;

  // Pushes by kind, in the pass and in the run
  int          pushes      [5]   = '{0, 0, 0, 0, 0};
  int          pass_pushes [5]   = '{0, 0, 0, 0, 0};
  int          passes_run        = 0;

  // Errors by check
  string       check_names [7]   = '{"offer_match", "beat_taken", "single_taken", "table_taken",
                                     "done_taken", "outstanding_limit", "quiet"};
  int          check_errors [string];

  function automatic void check_fail(string check, string text);
    check_errors[check]++;
    fail($sformatf("%s: %s", pass_name, text));
  endfunction

  function automatic string word_name(word_t w);
    string kinds [5] = '{"beat", "record", "link", "table entry", "done word"};
    if (w.kind == KIND_TABLE || w.kind == KIND_DONE)
      return $sformatf("%s %0d", kinds[w.kind], w.serial);
    return $sformatf("%s %0d word %0d", kinds[w.kind], w.port, w.serial);
  endfunction

  function automatic bit sources_empty();
    return !beat_ready[0] && !beat_ready[1] && !record_ready[0] && !record_ready[1]
        && !sweep_active && !done_ready;
  endfunction

  // ==========================================================================
  // New words
  // ==========================================================================
  // Every word carries a tag with its kind and serial number in bits [31:0]
  // of lane 0, so that the offered beat names its source. A link word holds
  // nothing but its chunk, so the chunk of a new link is moved off the one
  // that the other pipe still has waiting.

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32*i +: 32] = xorshift(stimulus_state);
    return bits;
  endfunction

  // The control loads pool_base_carry with pool_base[30:12] + 1, so the
  // address of a chunk is a plain sum here
  function automatic logic [30:0] chunk_base(logic [11:0] chunk);
    return pool_base + 31'(chunk);
  endfunction

  task automatic new_beat(int port);
    logic [11:0]  chunk;
    logic [3:0]   index;
    logic [255:0] data;

    chunk = 12'(stimulus_range(0, 4095));
    index = 4'(stimulus_range(0, 15));
    data  = random_bits();
    data[31:0] = {8'hb0 | 8'(port), 24'(serial)};

    beat_held[port].kind   = KIND_BEAT;
    beat_held[port].port   = port;
    beat_held[port].serial = serial++;
    beat_held[port].data   = data;
    beat_held[port].addr   = {chunk_base(chunk), index};
    beat_held[port].lanes  = 4'(stimulus_range(1, 15));

    beat_ready[port] = 1'b1;
    beat_data[port]  <= data;
    beat_lanes[port] <= beat_held[port].lanes;
    beat_chunk[port] <= chunk;
    beat_index[port] <= index;
  endtask

  task automatic new_single(int port);
    logic [11:0]  chunk;
    logic [11:0]  other;
    logic [5:0]   position;
    logic [255:0] bits;
    logic [63:0]  record;
    bit           link;

    chunk    = 12'(stimulus_range(0, 4095));
    other    = 12'(stimulus_range(0, 4095));
    position = 6'(stimulus_range(0, 63));
    link     = stimulus_range(1, 100) <= link_percent;
    if (record_ready[1 - port] && link_waiting[1 - port] && link_held[1 - port].data[11:0] == chunk)
      chunk = chunk + 12'd1;

    bits   = random_bits();
    record = bits[63:0];
    record[31:0] = {8'hc0 | 8'(port), 24'(serial)};

    record_held[port].kind   = KIND_RECORD;
    record_held[port].port   = port;
    record_held[port].serial = serial++;
    record_held[port].data   = {4{record}};
    record_held[port].addr   = {chunk_base(chunk), position[5:2]};
    record_held[port].lanes  = 4'b0001 << position[1:0];

    link_held[port].kind     = KIND_LINK;
    link_held[port].port     = port;
    link_held[port].serial   = record_held[port].serial;
    link_held[port].data     = {4{1'b1, 51'd0, chunk}};
    link_held[port].addr     = {chunk_base(other), 4'd15};
    link_held[port].lanes    = 4'b1000;

    record_ready[port] = 1'b1;
    link_waiting[port] = link;
    single_record[port] <= record;
    single_chunk[port]  <= chunk;
    single_word[port]   <= position;
    single_other[port]  <= other;
    single_link[port]   <= link;
  endtask

  // The lists read one word of each SRAM and clear it before the entry is
  // offered, so two cycles pass between entries
  function automatic word_t new_table_entry(int address);
    word_t        w;
    logic [255:0] bits;
    logic [127:0] entry;
    w.kind   = KIND_TABLE;
    w.port   = 0;
    w.serial = serial++;
    bits     = random_bits();
    entry    = bits[127:0];
    entry[31:0] = {8'ha0, 24'(w.serial)};
    w.data   = {2{entry}};
    w.addr   = {table_base, 1'b0, 6'(address >> 1)};
    w.lanes  = address[0] ? 4'b1100 : 4'b0011;
    return w;
  endfunction

  // Lanes 1 to 3 of the done beat carry bits [17:0] only
  function automatic word_t new_done_word();
    word_t        w;
    logic [255:0] bits;
    logic [63:0]  done;
    w.kind   = KIND_DONE;
    w.port   = 0;
    w.serial = serial++;
    bits     = random_bits();
    done     = bits[63:0];
    done[31:0] = {8'hd0, 24'(w.serial)};
    w.data   = {{3{done & 64'h0000_0000_0003_ffff}}, done};
    w.addr   = {table_base, 1'b1, 6'd0};
    w.lanes  = 4'b0001;
    return w;
  endfunction

  // ==========================================================================
  // Push check
  // ==========================================================================
  // Each push must carry exactly one of the words that wait in the sources,
  // and raise the taken strobe of that source alone. A link word goes ahead
  // of its record and raises no strobe.

  function automatic bit offered(word_t w);
    return offer_data === w.data && offer_addr === w.addr && offer_lanes === w.lanes;
  endfunction

  function automatic void check_strobes(bit push, bit matched, word_t w);
    logic [1:0] beat_expected;
    logic [1:0] single_expected;
    logic       table_expected;
    logic       done_expected;
    string      where;

    if (push && !matched)
      return;
    beat_expected   = (push && w.kind == KIND_BEAT) ? 2'(1 << w.port) : 2'b00;
    single_expected = (push && w.kind == KIND_RECORD) ? 2'(1 << w.port) : 2'b00;
    table_expected  = push && w.kind == KIND_TABLE;
    done_expected   = push && w.kind == KIND_DONE;
    where = push ? $sformatf("on the push of %s", word_name(w)) : "without a push";

    if (beat_taken !== beat_expected)
      check_fail("beat_taken", $sformatf("beat_taken %b %s, expected %b", beat_taken, where, beat_expected));
    if (single_taken !== single_expected)
      check_fail("single_taken", $sformatf("single_taken %b %s, expected %b", single_taken, where, single_expected));
    if (table_taken !== table_expected)
      check_fail("table_taken", $sformatf("table_taken %s %s", table_taken === 1'b1 ? "high" : "low", where));
    if (done_taken !== done_expected)
      check_fail("done_taken", $sformatf("done_taken %s %s", done_taken === 1'b1 ? "high" : "low", where));
  endfunction

  task automatic check_cycle(output bit push, output bit matched, output word_t pushed);
    word_t candidates [$];
    int    match_count;

    push        = offer_valid === 1'b1 && offer_room === 1'b1;
    match_count = 0;

    if (offer_valid === 1'b1 && outstanding >= OUTSTANDING_LIMIT)
      check_fail("outstanding_limit", $sformatf("offer_valid with %0d bursts outstanding", outstanding));
    if (quiet !== (outstanding == 0))
      check_fail("quiet", $sformatf("quiet %b with %0d bursts outstanding", quiet, outstanding));
    if (offer_valid === 1'b1 && outstanding == OUTSTANDING_LIMIT - 1 && offer_room === 1'b1)
      limit_hits++;

    if (push) begin
      for (int p = 0; p < 2; p++) begin
        if (beat_ready[p])
          candidates.push_back(beat_held[p]);
        if (record_ready[p])
          candidates.push_back(link_waiting[p] ? link_held[p] : record_held[p]);
      end
      if (sweep_active && sweep_phase == 2)
        candidates.push_back(table_held);
      if (done_ready)
        candidates.push_back(done_held);
      foreach (candidates[i]) begin
        if (offered(candidates[i])) begin
          pushed = candidates[i];
          match_count++;
        end
      end
      if (match_count != 1)
        check_fail("offer_match", $sformatf("offer at %h, lanes %b, tag %h matches %0d waiting words",
                                            offer_addr, offer_lanes, offer_data[31:0], match_count));
    end
    matched = push && match_count == 1;
    check_strobes(push, matched, pushed);
  endtask

  // ==========================================================================
  // Sources, stage and responses
  // ==========================================================================
  // A source drops its word on its strobe only while the word is valid, as
  // the readers, pipes, lists and control do. A stray strobe is reported by
  // the checks above and changes nothing here.

  always @(posedge axi_clk) begin
    bit    push;
    bit    matched;
    word_t pushed;

    cycle++;
    if (axi_reset_n !== 1'b1) begin
      beat_ready    = '{1'b0, 1'b0};
      record_ready  = '{1'b0, 1'b0};
      link_waiting  = '{1'b0, 1'b0};
      sweep_active  = 1'b0;
      done_ready    = 1'b0;
      outstanding   = 0;
      response_due.delete();
      beat_valid    <= 2'b00;
      single_valid  <= 2'b00;
      table_valid   <= 1'b0;
      done_valid    <= 1'b0;
      offer_room    <= 1'b0;
      response_fire <= 1'b0;
    end else begin
      check_cycle(push, matched, pushed);

      // Bursts
      if (matched) begin
        pushes[pushed.kind]++;
        pass_pushes[pushed.kind]++;
      end
      if (push) begin
        outstanding++;
        response_due.push_back(cycle + longint'(stimulus_range(delay_min, delay_max)));
      end
      if (response_fire === 1'b1)
        outstanding--;
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        response_fire <= 1'b1;
        void'(response_due.pop_front());
      end else begin
        response_fire <= 1'b0;
      end
      offer_room <= stimulus_range(1, 100) <= room_percent;

      // Words taken
      for (int p = 0; p < 2; p++) begin
        if (beat_ready[p] && beat_taken[p] === 1'b1)
          beat_ready[p] = 1'b0;
        if (record_ready[p] && single_taken[p] === 1'b1)
          record_ready[p] = 1'b0;
        if (matched && pushed.kind == KIND_LINK && pushed.port == p)
          link_waiting[p] = 1'b0;
      end
      if (sweep_active && sweep_phase == 2 && table_taken === 1'b1) begin
        sweep_phase = 0;
        sweep_entries++;
        if (sweep_entries == TABLE_ENTRIES)
          sweep_active = 1'b0;
      end else if (sweep_active && sweep_phase != 2) begin
        sweep_phase++;
      end
      if (done_ready && done_taken === 1'b1)
        done_ready = 1'b0;

      // New words, with the readers and pipes held while the sweep runs
      for (int p = 0; p < 2; p++) begin
        if (!beat_ready[p] && words_left > 0 && stimulus_range(1, 100) > gap_percent) begin
          new_beat(p);
          words_left--;
        end
        if (!record_ready[p] && words_left > 0 && stimulus_range(1, 100) > gap_percent) begin
          new_single(p);
          words_left--;
        end
      end
      if (sweep_request && sources_empty()) begin
        sweep_request = 1'b0;
        sweep_active  = 1'b1;
        sweep_phase   = 0;
        sweep_entries = 0;
      end
      if (sweep_active && sweep_phase == 0) begin
        table_held = new_table_entry(sweep_entries);
        table_address <= 7'(sweep_entries);
        table_data    <= table_held.data[127:0];
      end
      if (done_request && sources_empty() && outstanding == 0) begin
        done_request = 1'b0;
        done_held    = new_done_word();
        done_ready   = 1'b1;
        done_word    <= done_held.data[63:0];
      end

      beat_valid   <= {beat_ready[1], beat_ready[0]};
      single_valid <= {record_ready[1], record_ready[0]};
      table_valid  <= sweep_active && sweep_phase == 2;
      done_valid   <= done_ready;
    end
  end

  always @(posedge axi_clk) begin
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================
  // A pass sends its words from both readers and both pipes, then sweeps the
  // table and sends the done word once every burst is answered, as the
  // control does. Bases change only between passes.

  task automatic wait_until_idle();
    do
      @(negedge axi_clk);
    while (!sources_empty() || words_left > 0 || sweep_request || done_request || outstanding != 0);
  endtask

  task automatic run_pass(string name, int words, int room, int gap, int link, int fastest, int slowest);
    @(negedge axi_clk);
    pass_name       = name;
    pass_pushes     = '{0, 0, 0, 0, 0};
    limit_hits      = 0;
    // Low base bits near the top, so that most chunks carry into the upper
    // bits
    pool_base       = 31'(xorshift(stimulus_state));
    pool_base[11:0] = 12'(stimulus_range(3072, 4095));
    pool_base_carry = pool_base[30:12] + 19'd1;
    table_base      = 28'(xorshift(stimulus_state));
    room_percent    = room;
    gap_percent     = gap;
    link_percent    = link;
    delay_min       = fastest;
    delay_max       = slowest;
    words_left      = words;

    do
      @(negedge axi_clk);
    while (words_left > 0 || !sources_empty());
    sweep_request = 1'b1;
    do
      @(negedge axi_clk);
    while (sweep_request || sweep_active);
    done_request = 1'b1;
    wait_until_idle();

    passes_run++;
    $display("INFO: %s: pushes beat %0d, record %0d, link %0d, table %0d, done %0d, limit reached %0d times",
             name, pass_pushes[KIND_BEAT], pass_pushes[KIND_RECORD], pass_pushes[KIND_LINK],
             pass_pushes[KIND_TABLE], pass_pushes[KIND_DONE], limit_hits);
  endtask

  initial begin
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_all(seed);
    foreach (check_names[i])
      check_errors[check_names[i]] = 0;
    $display("INFO: issue stage alone, seed %0d", seed);

    // From unknown
    repeat (4) @(negedge axi_clk);
    axi_reset_n = 1'b1;

    run_pass("steady", 400, 100, 0, 20, 2, 8);
    run_pass("stalls", 400, 40, 30, 50, 1, 20);
    run_pass("limit", 300, 100, 0, 10, 60, 90);
    run_pass("sparse", 150, 70, 85, 30, 1, 4);
    run_pass("links", 300, 80, 10, 100, 1, 12);
    run_pass("mixed", 400, 60, 20, 40, 1, 40);

    $display("INFO: %0d passes, pushes beat %0d, record %0d, link %0d, table %0d, done %0d, %0d cycles",
             passes_run, pushes[KIND_BEAT], pushes[KIND_RECORD], pushes[KIND_LINK], pushes[KIND_TABLE],
             pushes[KIND_DONE], cycle);
    foreach (check_names[i])
      $display("INFO: check %s, %0d errors", check_names[i], check_errors[check_names[i]]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d passes)", errors, passes_run);
    $finish;
  end

endmodule
