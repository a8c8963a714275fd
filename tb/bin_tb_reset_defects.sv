// ============================================================================
// bin_tb_reset_defects.sv    Resets of bin_top at their hazards
// ============================================================================

module bin_tb_reset_defects;

  import bin_ref_pkg::*;
  import bin_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 0.9434;
  real  axi_period_ns  = 0.8333;

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.1);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.27);
    forever begin
      #(axi_period_ns / 2.0);
      axi_clk = ~axi_clk;
    end
  end

  // ==========================================================================
  // Design and L2
  // ==========================================================================

  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [255:0] prim_data  = '0;

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [71:0]  scan_out;

  bin_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  bin_axi_l2 l2 (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awid      (m_axi_awid),
    .awaddr    (m_axi_awaddr),
    .awlen     (m_axi_awlen),
    .awsize    (m_axi_awsize),
    .awburst   (m_axi_awburst),
    .awlock    (m_axi_awlock),
    .awcache   (m_axi_awcache),
    .awprot    (m_axi_awprot),
    .awqos     (m_axi_awqos),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .wdata     (m_axi_wdata),
    .wstrb     (m_axi_wstrb),
    .wlast     (m_axi_wlast),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .bid       (m_axi_bid),
    .bresp     (m_axi_bresp),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready)
  );

  // ==========================================================================
  // Limits
  // ==========================================================================
  // Every reset of a unit that is not already recovering starts the clearing
  // of the 128 pointer SRAM words, one a fabric cycle, which ends 113 core
  // cycles after the assertion at the earliest. prim_ready high before
  // READY_FLOOR core edges therefore means that a port was opened early.
  // A core reset lets a table that has started finish first, which takes
  // over 500 core cycles with responses up to 6 fabric cycles late.

  localparam int RECOVERY_LIMIT       = 400;
  localparam int TABLE_RECOVERY_LIMIT = 1500;
  localparam int PASS_LIMIT           = 1500;
  localparam int RUN_LIMIT            = 6000;
  localparam int READY_FLOOR          = 100;
  localparam int LINES_PER_RUN        = 4;

  typedef enum int {
    RESET_CORE,
    RESET_FABRIC,
    RESET_BOTH
  } reset_kind_t;

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE:   return "core_rst_n";
      RESET_FABRIC: return "axi_rst_n";
      default:      return "both resets";
    endcase
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  bin_ref_model model;
  string        group_name        = "start";
  string        case_name         = "first reset";
  longint       core_cycle        = 0;
  int           run_number        = 0;
  longint       run_start_cycle   = 0;
  int           run_errors_base   = 0;
  int           run_lines         = 0;
  int           group_runs        = 0;
  int           group_errors_base = 0;
  int           runs_total        = 0;
  int           resets_applied    = 0;
  int           passes_checked    = 0;

  // Pass bookkeeping beside the model
  typedef struct {
    int pass;
    int tag;
  } ended_pass_t;

  ended_pass_t  pending_passes [$];
  int           pass_of_tag [int];
  bit           in_pass          = 1'b0;
  int           current_tag      = -1;
  int           staged_pool_tag  = -1;
  int           staged_table_tag = -1;
  int           next_id          = 1;
  bit           core_reset_done  = 1'b0;
  int           cut_tags [$];

  // A failure names its group and case. Each run prints its first few.
  function automatic void check_fail(string text);
    errors++;
    run_lines++;
    if (run_lines <= LINES_PER_RUN)
      $display("ERROR at %0.3f ns: %s: %s: %s", $realtime, group_name, case_name, text);
  endfunction

  // ==========================================================================
  // Packet sender
  // ==========================================================================

  packet_t      send_queue [$];
  bit           sender_hold        = 1'b1;
  longint       packets_accepted   = 0;
  realtime      last_accept_time   = 0;
  longint       last_accept_cycle  = -1;
  longint       first_accept_cycle = -1;

  function automatic void send(packet_t p);
    send_queue.push_back(p);
  endfunction

  // Offers the next packet at once, between two edges
  function automatic void offer_now();
    sender_hold = 1'b0;
    if (!prim_valid && send_queue.size() > 0) begin
      prim_data  = send_queue[0];
      prim_valid = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    if (prim_valid && prim_ready === 1'b1) begin
      if (send_queue.size() == 0)
        check_fail("bench: accepted a packet that the sender does not hold");
      else
        void'(send_queue.pop_front());
      take_packet(prim_data);
      if (last_accept_cycle <= release_cycle)
        first_accept_cycle = core_cycle;
      packets_accepted++;
      last_accept_time  = $realtime;
      last_accept_cycle = core_cycle;
    end

    if (prim_valid && prim_ready !== 1'b1) begin
      // Hold the offered packet
    end else if (!sender_hold && send_queue.size() > 0) begin
      prim_valid <= 1'b1;
      prim_data  <= send_queue[0];
    end else begin
      prim_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Packets against the model
  // ==========================================================================

  function automatic void take_packet(packet_t p);
    int ended_before;

    // The first packet after a core reset finds every burst of the aborted
    // pass answered, and the passes ended before it settled
    if (core_reset_done) begin
      core_reset_done = 1'b0;
      if (bursts_open != 0)
        check_fail($sformatf("prim_ready rose after a core reset with %0d bursts unanswered", bursts_open));
      for (int t = 0; t < TAGS; t++) begin
        if (tag_state[t] == TAG_ABORTED)
          tag_state[t] = TAG_RETIRED;
      end
      resolve_cut_passes();
    end

    ended_before = model.passes_ended();
    case (int'(p[3:0]))
      TYPE_POOL:  staged_pool_tag  = tag_of_pool(longint'(p[34:4]) << 9);
      TYPE_TABLE: staged_table_tag = tag_of_table(longint'(p[31:4]) << 12);
      TYPE_START: begin
        if (!in_pass) begin
          in_pass     = 1'b1;
          current_tag = (staged_pool_tag == staged_table_tag) ? staged_pool_tag : -1;
          if (current_tag >= 0) begin
            tag_state[current_tag] = TAG_RUNNING;
            tag_order[current_tag] = start_counter++;
          end
        end
      end
      default: begin
      end
    endcase

    model.packet(p);

    if (int'(p[3:0]) == TYPE_END && in_pass) begin
      in_pass = 1'b0;
      if (current_tag >= 0) begin
        pending_passes.push_back('{pass: ended_before, tag: current_tag});
        pass_of_tag[current_tag] = ended_before;
        tag_state[current_tag]   = TAG_ENDED;
      end
      current_tag = -1;
    end
  endfunction

  // A pass that had ended before a core reset is written out in full, table
  // and done word included, or not at all, and then it is not counted
  function automatic void resolve_cut_passes();
    bit dropped;
    int tag;
    cut_tags.sort() with (tag_order[item]);
    dropped = 1'b0;
    foreach (cut_tags[i]) begin
      tag = cut_tags[i];
      if (tag_state[tag] == TAG_DONE) begin
        if (dropped)
          check_fail($sformatf("pass of tag %0d completed after an earlier pass was dropped by the core reset", tag));
      end else if (tag_state[tag] == TAG_CUT) begin
        if (tag_table_bursts[tag] != 0 || tag_done_addressed[tag])
          check_fail($sformatf("pass of tag %0d: %0d table bursts before the core reset but no done word",
                               tag, tag_table_bursts[tag]));
        dropped          = 1'b1;
        model.pass_count = (model.pass_count + 65535) % 65536;
        tag_state[tag]   = TAG_RETIRED;
        for (int j = 0; j < pending_passes.size(); j++) begin
          if (pending_passes[j].tag == tag) begin
            pending_passes.delete(j);
            j--;
          end
        end
      end
    end
    cut_tags.delete();
  endfunction

  // The packet side as the unit sees it at the third edge of a reset
  function automatic void take_reset(bit fabric);
    ended_pass_t kept [$];
    model.reset(fabric);
    core_reset_done  = !fabric;
    in_pass          = 1'b0;
    staged_pool_tag  = -1;
    staged_table_tag = -1;
    current_tag      = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (fabric) begin
        if (tag_open(t))
          tag_state[t] = TAG_RETIRED;
      end else if (tag_state[t] == TAG_ENDED) begin
        tag_state[t] = TAG_CUT;
        cut_tags.push_back(t);
      end else if (tag_state[t] == TAG_RUNNING) begin
        tag_state[t] = TAG_ABORTED;
      end
    end
    foreach (pending_passes[i]) begin
      if (!fabric && (tag_state[pending_passes[i].tag] == TAG_CUT || tag_state[pending_passes[i].tag] == TAG_DONE))
        kept.push_back(pending_passes[i]);
    end
    pending_passes = kept;
    if (fabric)
      cut_tags.delete();
  endfunction

  // ==========================================================================
  // Pass checks
  // ==========================================================================
  // A pass is written in full: its done word, every list against the model,
  // the 128 bursts of its table and no list word more than its records.

  always @(negedge core_clk) begin
    ended_pass_t entry;
    logic [63:0] expected;
    logic [63:0] found;
    int          mismatches;

    for (int i = 0; i < pending_passes.size(); i++) begin
      entry = pending_passes[i];
      if (!tag_done_seen[entry.tag])
        continue;
      expected = model.expected_done_word(entry.pass, model.expected_overflow(entry.pass), 1'b0);
      found    = tag_done_word[entry.tag];
      if (found !== expected)
        check_fail($sformatf("pass of tag %0d: done word %h, expected %h", entry.tag, found, expected));
      mismatches = model.check_pass(entry.pass, memory, 1'b0);
      if (mismatches != 0)
        check_fail($sformatf("pass of tag %0d: %0d list mismatches in L2", entry.tag, mismatches));
      if (tag_table_bursts[entry.tag] != 128)
        check_fail($sformatf("pass of tag %0d: %0d table bursts, expected 128", entry.tag, tag_table_bursts[entry.tag]));
      if (tag_pool_writes[entry.tag] != longint'(model.expected_record_words(entry.pass)))
        check_fail($sformatf("pass of tag %0d: %0d list words written, expected %0d", entry.tag,
                             tag_pool_writes[entry.tag], model.expected_record_words(entry.pass)));
      passes_checked++;
      pending_passes.delete(i);
      i--;
    end
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================
  // AWVALID and WVALID are low from the assertion of axi_rst_n on. They are
  // read at every fabric edge in reset, as the L2 reads them, and 1 ps after
  // each assertion, once for each reset.

  bit valids_watched  = 1'b0;
  bit valids_reported = 1'b0;
  int axi_edges_low   = 0;

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      axi_edges_low++;
      if ((m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) && valids_watched && !valids_reported) begin
        valids_reported = 1'b1;
        check_fail($sformatf("awvalid %b wvalid %b at fabric edge %0d after axi_rst_n fell",
                             m_axi_awvalid, m_axi_wvalid, axi_edges_low));
      end
    end else begin
      axi_edges_low = 0;
    end
  end

  function automatic bit reset_low(reset_kind_t kind);
    case (kind)
      RESET_CORE:   return core_rst_n !== 1'b1;
      RESET_FABRIC: return axi_rst_n !== 1'b1;
      default:      return core_rst_n !== 1'b1 || axi_rst_n !== 1'b1;
    endcase
  endfunction

  // prim_ready is low from the third core edge after an assertion until two
  // edges after the release, and until the floor edge where one is given
  task automatic watch_ready(int run, reset_kind_t kind, int floor);
    int edges;
    int after;
    edges = 0;
    after = 0;
    forever begin
      @(posedge core_clk);
      if (run != run_number)
        return;
      edges++;
      if (reset_low(kind))
        after = 0;
      else
        after++;
      if (edges >= 3 && prim_ready === 1'b1) begin
        check_fail($sformatf("prim_ready high at core edge %0d after %s fell, %0d edges after its release",
                             edges, kind_name(kind), after));
        return;
      end
      if (edges >= floor && after >= 2)
        return;
    end
  endtask

  task automatic check_valids_now(reset_kind_t kind);
    #0.001;
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) begin
      check_fail($sformatf("awvalid %b wvalid %b 1 ps after %s fell", m_axi_awvalid, m_axi_wvalid, kind_name(kind)));
    end
  endtask

  task automatic reset_model_later(int run, reset_kind_t kind);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    if (run == run_number)
      take_reset(kind != RESET_CORE);
  endtask

  function automatic void assert_reset(reset_kind_t kind, int floor);
    if (kind != RESET_FABRIC)
      core_rst_n = 1'b0;
    if (kind != RESET_CORE) begin
      axi_rst_n       = 1'b0;
      valids_reported = 1'b0;
    end
    resets_applied++;
    fork
      watch_ready(run_number, kind, floor);
      reset_model_later(run_number, kind);
    join_none
    if (kind != RESET_CORE) begin
      fork
        check_valids_now(kind);
      join_none
    end
  endfunction

  longint release_cycle = 0;

  function automatic void release_resets();
    core_rst_n    = 1'b1;
    axi_rst_n     = 1'b1;
    release_cycle = core_cycle;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_cycle - run_start_cycle > RUN_LIMIT) begin
      check_fail($sformatf("watchdog: run still going after %0d core cycles", RUN_LIMIT));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Core edges from now until prim_ready is seen high
  task automatic wait_ready(string what, int limit, output int cycles, output bit risen);
    cycles = 0;
    risen  = 1'b0;
    while (cycles < limit) begin
      @(posedge core_clk);
      cycles++;
      if (prim_ready === 1'b1) begin
        risen = 1'b1;
        return;
      end
    end
    check_fail($sformatf("prim_ready still low %0d core cycles after the release of %s, %0d bursts, %0d responses",
                         limit, what, bursts_accepted, responses_sent));
  endtask

  // Every queued packet accepted
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || prim_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      check_fail($sformatf("%0d packets still unaccepted after %0d core cycles", send_queue.size(), limit));
  endtask

  // Every packet accepted and every ended pass checked
  task automatic wait_passes(int limit);
    int     waited;
    longint bursts;
    string  taken;
    waited = 0;
    bursts = bursts_accepted;
    while ((send_queue.size() > 0 || prim_valid || pending_passes.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      taken = (first_accept_cycle > release_cycle) ?
              $sformatf("first packet taken %0d core cycles after the last release", first_accept_cycle - release_cycle) :
              "no packet taken since the last release";
      if (send_queue.size() > 0 || prim_valid)
        check_fail($sformatf("%0d packets still unaccepted after %0d core cycles", send_queue.size(), limit));
      foreach (pending_passes[i])
        check_fail($sformatf("pass of tag %0d: no done word after %0d core cycles, %0d bursts, %0d list words written, %s",
                             pending_passes[i].tag, limit, bursts_accepted - bursts, tag_pool_writes[pending_passes[i].tag],
                             taken));
    end
  endtask

  task automatic wait_bursts(longint count, int limit);
    int waited;
    waited = 0;
    while (bursts_accepted < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      check_fail($sformatf("bench: %0d of %0d bursts after %0d core cycles", bursts_accepted, count, limit));
  endtask

  function automatic void stage(int tag, int pool_chunks);
    define_tag(tag, pool_chunks, 1'b0);
    send(model.make_pool(tag_pool_base[tag], pool_chunks));
    send(model.make_table(tag_table_base[tag]));
  endfunction

  // Rows 0 to rows-1 of bin (bx, by) hold one run each, columns 4 to 19,
  // and the other rows are empty, so the record is 1 + ceil(rows/2) words.
  // With no rows every row is full, a record of one word.
  function automatic packet_t run_rows_primitive(int bx, int by, int rows);
    longint a [3];
    longint b [3];
    longint c [3];
    if (rows == 0) begin
      a = '{256, 0, -256};
      b = '{0, 256, -256};
      c = '{64 * 256, 64 * 256, 2048 * 256};
    end else begin
      a = '{0, 1, -1};
      b = '{-1, 0, 0};
      c = '{16 * by + rows, -(32 * bx + 4), 32 * bx + 20};
    end
    return model.make_primitive(next_id++, bx, by, bx, by, a, b, c);
  endfunction

  function automatic packet_t record_primitive(int bx, int by, int words);
    return run_rows_primitive(bx, by, 2 * (words - 1));
  endfunction

  // A pass of its own tag, pool of 64 chunks
  function automatic void send_pass(int tag, int primitives);
    stage(tag, 64);
    send(model.make_start());
    for (int i = 0; i < primitives; i++)
      send(record_primitive(i % 4, (i / 4) % 2, 2 + 3 * (i % 3)));
    send(model.make_end());
  endfunction

  // ==========================================================================
  // Runs and groups
  // ==========================================================================
  // Every run starts from both resets held 16 core cycles, with L2 ready in
  // every cycle and answering each burst in the next one.

  task automatic begin_run(string text);
    int cycles;
    bit risen;

    run_number++;
    runs_total++;
    group_runs++;
    case_name       = text;
    run_errors_base = errors;
    run_lines       = 0;
    run_start_cycle = core_cycle;

    sender_hold = 1'b1;
    send_queue.delete();
    prim_valid       = 1'b0;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_max      = 0;
    aw_hold          = 1'b0;
    w_hold           = 1'b0;

    @(posedge core_clk);
    #(0.3);
    core_rst_n      = 1'b0;
    axi_rst_n       = 1'b0;
    valids_reported = 1'b0;
    valids_watched  = 1'b1;
    core_cycles(16);
    clear_tags();
    memory.clear();
    model = new();
    pending_passes.delete();
    pass_of_tag.delete();
    cut_tags.delete();
    in_pass          = 1'b0;
    current_tag      = -1;
    staged_pool_tag  = -1;
    staged_table_tag = -1;
    core_reset_done  = 1'b0;
    #(0.3);
    release_resets();
    wait_ready("the resets that start the run", RECOVERY_LIMIT, cycles, risen);
    sender_hold = 1'b0;
  endtask

  task automatic end_run();
    int found;
    foreach (pending_passes[i])
      check_fail($sformatf("pass of tag %0d ended but was never checked", pending_passes[i].tag));
    found = errors - run_errors_base;
    if (run_lines > LINES_PER_RUN)
      $display("ERROR at %0.3f ns: %s: %s: %0d further errors not shown", $realtime, group_name, case_name,
               run_lines - LINES_PER_RUN);
    if (found > run_lines)
      $display("ERROR at %0.3f ns: %s: %s: %0d errors of the L2 checks", $realtime, group_name, case_name,
               found - run_lines);
  endtask

  function automatic void begin_group(string name);
    group_name        = name;
    group_runs        = 0;
    group_errors_base = errors;
  endfunction

  function automatic void end_group();
    $display("INFO: check %s, %0d runs, %0d errors", group_name, group_runs, errors - group_errors_base);
  endfunction

  // --------------------------------------------------------------------------
  // segment_hang
  // --------------------------------------------------------------------------
  // A core reset while the drainer takes the only segment of a pass, held
  // 16 core cycles or two core edges. The assertion sweeps 40 to 60 ns
  // after the primitive is accepted, in steps of 0.1 ns. The fabric side
  // may hold its readers only after the release, and the reader takes the
  // segment about 55 ns after the primitive, so only the short reset meets
  // it there.

  task automatic segment_hang_run(int words, int hold, real delay);
    realtime accepted;
    int      cycles;
    bit      risen;

    begin_run($sformatf("record of %0d words, core_rst_n low %0d core edges from %0.1f ns after the primitive",
                        words, hold, delay));
    stage(0, 64);
    send(model.make_start());
    send(record_primitive(0, 0, words));
    wait_sent(300);
    accepted = last_accept_time;
    if ($realtime > accepted + delay)
      check_fail("bench: the primitive was accepted too late to place the reset");
    else
      #(accepted + delay - $realtime);

    assert_reset(RESET_CORE, READY_FLOOR);
    if (hold == 2) begin
      #(2.0 * core_period_ns + 0.01);
    end else begin
      core_cycles(hold);
      #(0.3);
    end
    release_resets();
    wait_ready("core_rst_n", RECOVERY_LIMIT, cycles, risen);
    if (risen) begin
      send_pass(1, 1);
      wait_passes(PASS_LIMIT);
    end
    end_run();
  endtask

  task automatic group_segment_hang();
    int lengths [4] = '{1, 2, 5, 9};
    int holds [2]   = '{16, 2};
    begin_group("segment_hang");
    foreach (holds[h])
      foreach (lengths[i])
        for (int step = 0; step <= 200; step++)
          segment_hang_run(lengths[i], holds[h], 40.0 + 0.1 * step);
    end_group();
  endtask

  // --------------------------------------------------------------------------
  // short_hold
  // --------------------------------------------------------------------------
  // A reset of exactly two core edges on the idle unit, with the next pass
  // offered from the release on. prim_ready stays low until the recovery
  // ends, and the pass is written to the pool that it sent.

  task automatic short_hold_run(reset_kind_t kind, real offset);
    begin_run($sformatf("%s low two core edges, %0.1f ns after an edge", kind_name(kind), offset));
    core_cycles(20);
    #(offset);
    assert_reset(kind, READY_FLOOR);
    #(2.0 * core_period_ns + 0.01);
    release_resets();
    stage(0, 64);
    send(model.make_start());
    send(record_primitive(5, 5, 3));
    send(model.make_end());
    offer_now();
    wait_passes(RECOVERY_LIMIT + PASS_LIMIT);
    end_run();
  endtask

  task automatic group_short_hold();
    real offsets [4] = '{0.1, 0.3, 0.6, 0.9};
    reset_kind_t kinds [3] = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    begin_group("short_hold");
    foreach (kinds[k])
      foreach (offsets[i])
        short_hold_run(kinds[k], offsets[i]);
    end_group();
  endtask

  // --------------------------------------------------------------------------
  // late_reset
  // --------------------------------------------------------------------------
  // A reset of 20 core cycles on the idle unit, then a second one of two or
  // three core edges in the last 20 core cycles before prim_ready would
  // rise, 0.3 or 0.7 ns after a core edge. The recovery of each first reset
  // is measured first.

  int recovery_cycles [3];

  task automatic late_reset_calibrate(reset_kind_t first);
    int cycles;
    bit risen;
    begin_run($sformatf("recovery from %s low 20 core cycles", kind_name(first)));
    core_cycles(20);
    #(0.3);
    assert_reset(first, READY_FLOOR);
    core_cycles(20);
    #(0.3);
    release_resets();
    wait_ready(kind_name(first), RECOVERY_LIMIT, cycles, risen);
    recovery_cycles[first] = risen ? cycles : RECOVERY_LIMIT;
    $display("INFO: late_reset: prim_ready rises %0d core cycles after the release of %s", cycles, kind_name(first));
    end_run();
  endtask

  task automatic late_reset_run(reset_kind_t first, reset_kind_t second, int hold, int delay, real offset);
    begin_run($sformatf("%s low 20 core cycles, then %s low %0d core edges, %0.1f ns after edge %0d after the release",
                        kind_name(first), kind_name(second), hold, offset, delay));
    core_cycles(20);
    #(0.3);
    assert_reset(first, READY_FLOOR);
    core_cycles(20);
    #(0.3);
    release_resets();
    core_cycles(delay);
    #(offset);
    assert_reset(second, 0);
    #(hold * core_period_ns + 0.01);
    release_resets();
    stage(0, 64);
    send(model.make_start());
    send(record_primitive(0, 0, 2));
    send(record_primitive(1, 0, 5));
    send(record_primitive(2, 1, 9));
    send(model.make_end());
    wait_passes(RECOVERY_LIMIT + PASS_LIMIT);
    end_run();
  endtask

  task automatic group_late_reset();
    reset_kind_t kinds [3] = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    begin_group("late_reset");
    foreach (kinds[k])
      late_reset_calibrate(kinds[k]);
    foreach (kinds[k]) begin
      for (int delay = recovery_cycles[kinds[k]] - 20; delay < recovery_cycles[kinds[k]]; delay++) begin
        foreach (kinds[s]) begin
          if (kinds[k] != RESET_CORE && kinds[s] != RESET_CORE)
            continue;
          for (int hold = 2; hold <= 3; hold++) begin
            late_reset_run(kinds[k], kinds[s], hold, delay, 0.3);
            late_reset_run(kinds[k], kinds[s], hold, delay, 0.7);
          end
        end
      end
    end
    end_group();
  endtask

  // --------------------------------------------------------------------------
  // valids_in_reset
  // --------------------------------------------------------------------------
  // L2 holds AWREADY and WREADY low, so a write waits with both valids high
  // when axi_rst_n falls, 0.1 to 0.6 ns after a fabric edge.

  task automatic valids_run(reset_kind_t kind, real offset);
    int waited;
    int cycles;
    bit risen;

    begin_run($sformatf("%s low %0.1f ns after a fabric edge, a write waiting", kind_name(kind), offset));
    aw_hold = 1'b1;
    w_hold  = 1'b1;
    stage(0, 64);
    send(model.make_start());
    send(record_primitive(0, 0, 2));
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(m_axi_awvalid === 1'b1 && m_axi_wvalid === 1'b1) && waited < RECOVERY_LIMIT);
    if (waited >= RECOVERY_LIMIT)
      check_fail("bench: no write waits with both valids high");
    repeat (3) @(posedge axi_clk);
    #(offset);
    assert_reset(kind, READY_FLOOR);
    core_cycles(16);
    aw_hold = 1'b0;
    w_hold  = 1'b0;
    #(0.3);
    release_resets();
    wait_ready(kind_name(kind), RECOVERY_LIMIT, cycles, risen);
    if (risen) begin
      send_pass(1, 4);
      wait_passes(PASS_LIMIT);
    end
    end_run();
  endtask

  task automatic group_valids_in_reset();
    reset_kind_t kinds [2] = '{RESET_FABRIC, RESET_BOTH};
    begin_group("valids_in_reset");
    foreach (kinds[k])
      for (int step = 1; step <= 6; step++)
        valids_run(kinds[k], 0.1 * step);
    end_group();
  endtask

  // --------------------------------------------------------------------------
  // least_hold
  // --------------------------------------------------------------------------
  // Resets of two core edges, which is two fabric edges or more, at several
  // points of a pass. The next pass is written in full.

  localparam int POINTS = 5;

  function automatic string point_name(int point);
    case (point)
      0:       return "on the idle unit";
      1:       return "while packets are accepted";
      2:       return "after a start";
      3:       return "with record bursts unanswered";
      default: return "while a table is written";
    endcase
  endfunction

  task automatic least_hold_run(reset_kind_t kind, int point);
    int     cycles;
    bit     risen;
    longint accepted;

    begin_run($sformatf("%s low two core edges %s", kind_name(kind), point_name(point)));
    case (point)
      0: core_cycles(20);
      1: begin
        accepted = packets_accepted;
        send_pass(0, 8);
        while (packets_accepted < accepted + 5)
          @(posedge core_clk);
      end
      2: begin
        stage(0, 64);
        send(model.make_start());
        wait_sent(300);
        core_cycles(5);
      end
      3: begin
        b_delay_max = 20;
        stage(0, 64);
        send(model.make_start());
        for (int i = 0; i < 8; i++)
          send(record_primitive(i % 4, i / 4, 9));
        wait_bursts(bursts_accepted + 4, 600);
        if (bursts_open == 0)
          check_fail("bench: no burst unanswered at the reset");
      end
      default: begin
        b_delay_max = 6;
        send_pass(0, 6);
        while (tag_table_bursts[0] < 16 && core_cycle - run_start_cycle < RUN_LIMIT / 2)
          @(posedge core_clk);
        if (tag_table_bursts[0] < 16)
          check_fail("bench: the table was not written");
      end
    endcase
    @(posedge core_clk);
    #(0.3);
    assert_reset(kind, READY_FLOOR);
    #(2.0 * core_period_ns + 0.01);
    release_resets();
    sender_hold = 1'b1;
    send_queue.delete();
    prim_valid = 1'b0;
    wait_ready(kind_name(kind), (point == POINTS - 1) ? TABLE_RECOVERY_LIMIT : RECOVERY_LIMIT, cycles, risen);
    b_delay_max = 0;
    if (risen) begin
      sender_hold = 1'b0;
      send_pass(1, 6);
      wait_passes(PASS_LIMIT);
    end
    end_run();
  endtask

  task automatic group_least_hold();
    reset_kind_t kinds [3] = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    begin_group("least_hold");
    foreach (kinds[k])
      for (int point = 0; point < POINTS; point++)
        least_hold_run(kinds[k], point);
    end_group();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_group(string name);
    case (name)
      "segment_hang":    group_segment_hang();
      "short_hold":      group_short_hold();
      "late_reset":      group_late_reset();
      "valids_in_reset": group_valids_in_reset();
      "least_hold":      group_least_hold();
      default: begin
        group_name = name;
        check_fail("unknown group");
      end
    endcase
  endtask

  // +test takes one group or several joined by commas, all by default
  initial begin
    string groups [$];
    string list;
    int    from;

    if (!$value$plusargs("test=%s", list))
      list = "segment_hang,short_hold,late_reset,valids_in_reset,least_hold";
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        groups.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    clear_tags();
    memory = new();
    model  = new();
    $display("INFO: groups %s, core period %0.4f ns, fabric period %0.4f ns", list, core_period_ns, axi_period_ns);

    // Every flop starts unknown, so the ports are not judged in the
    // power-up reset
    core_cycles(16);
    #(0.3);
    release_resets();

    foreach (groups[i])
      run_group(groups[i]);

    group_name = "end";
    case_name  = "last run";
    core_cycles(20);
    $display("INFO: %0d runs, %0d resets, %0d passes checked, %0d core cycles",
             runs_total, resets_applied, passes_checked, core_cycle);
    if (errors == 0 && passes_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d runs)", errors, runs_total);
    $finish;
  end

endmodule
