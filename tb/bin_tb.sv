// ============================================================================
// bin_tb.sv    Self-checking top-level testbench of bin_top
// ============================================================================

module bin_tb;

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
  logic scan_mode  = 1'b0;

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
    .scan_mode     (scan_mode),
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
  // Run state
  // ==========================================================================

  bin_ref_model model;
  string        test_name;
  longint       core_cycle  = 0;
  longint       cycle_limit = 20000;

  // Pass bookkeeping beside the model
  typedef struct {
    int pass;
    int tag;
  } ended_pass_t;

  ended_pass_t  pending_passes [$];
  int           pass_skipped_words [int];
  int           pass_of_tag [int];
  int           passes_checked   = 0;
  bit           in_pass          = 1'b0;
  int           current_tag      = -1;
  int           staged_pool_tag  = -1;
  int           staged_table_tag = -1;
  int           next_id          = 1;
  bit           core_reset_done  = 1'b0;
  int           cut_passes_completed = 0;
  int           cut_passes_dropped   = 0;

  // Figures, printed before the verdict
  string        figure_lines [$];

  // ==========================================================================
  // Packet sender
  // ==========================================================================
  // Packets leave in queue order. A valid stays high until it is accepted,
  // and gap_percent of the idle cycles between packets are left empty.

  packet_t      send_queue [$];
  bit           sender_hold      = 1'b0;
  int           gap_percent      = 0;
  longint       packets_accepted = 0;
  longint       last_accept_cycle = -1;

  function automatic void send(packet_t p);
    send_queue.push_back(p);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    if (prim_valid && prim_ready === 1'b1) begin
      if (send_queue.size() == 0)
        fail("bench: accepted a packet that the sender does not hold");
      else
        void'(send_queue.pop_front());
      take_packet(prim_data);
      packets_accepted++;
      last_accept_cycle = core_cycle;
    end

    if (prim_valid && prim_ready !== 1'b1) begin
      // Hold the offered packet
    end else if (!sender_hold && send_queue.size() > 0 && stimulus_range(1, 100) > gap_percent) begin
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

    // After a core reset, the unit accepts only once the aborted pass's
    // bursts are complete and answered
    if (core_reset_done) begin
      core_reset_done = 1'b0;
      if (bursts_open != 0)
        fail($sformatf("prim_ready rose after a core reset with %0d bursts unanswered", bursts_open));
      for (int t = 0; t < TAGS; t++) begin
        if (tag_state[t] == TAG_ABORTED)
          tag_state[t] = TAG_RETIRED;
      end
      resolve_cut_passes();
    end

    ended_before = model.passes_ended();
    case (int'(p[3:0]))
      TYPE_POOL: begin
        staged_pool_tag = tag_of_pool(longint'(p[34:4]) << 9);
      end

      TYPE_TABLE: begin
        staged_table_tag = tag_of_table(longint'(p[31:4]) << 12);
      end

      TYPE_START: begin
        if (!in_pass) begin
          in_pass = 1'b1;
          if (staged_pool_tag < 0 || staged_pool_tag != staged_table_tag)
            fail($sformatf("bench: pass started with pool tag %0d and table tag %0d", staged_pool_tag, staged_table_tag));
          current_tag = staged_pool_tag;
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
      if (model.passes_ended() != ended_before + 1)
        fail("bench: the model did not end a pass at an end packet inside a pass");
      else if (current_tag >= 0) begin
        pending_passes.push_back('{pass: ended_before, tag: current_tag});
        pass_of_tag[current_tag] = ended_before;
        tag_state[current_tag] = TAG_ENDED;
        if (model.done_address(ended_before) != tag_table_base[current_tag] + 2048)
          fail($sformatf("bench: model done address %h, tag %0d table at %h",
                         model.done_address(ended_before), current_tag, tag_table_base[current_tag]));
      end
      current_tag = -1;
    end else if (model.passes_ended() != ended_before) begin
      fail("bench: the model ended a pass outside a pass");
    end
  endfunction

  // A pass that had ended before a core reset is either written out in
  // full, table and done word included, or not at all, in which case it is
  // not counted. The fabric side has settled both before it acknowledges.
  int cut_tags [$];

  function automatic void resolve_cut_passes();
    bit dropped;
    int tag;
    cut_tags.sort() with (tag_order[item]);
    dropped = 1'b0;
    foreach (cut_tags[i]) begin
      tag = cut_tags[i];
      if (tag_state[tag] == TAG_DONE) begin
        if (dropped)
          fail($sformatf("pass of tag %0d completed after an earlier pass was dropped by the core reset", tag));
        $display("INFO %0.1f ns: the pass of tag %0d, ended before the core reset, was completed", $realtime, tag);
        cut_passes_completed++;
      end else if (tag_state[tag] == TAG_CUT) begin
        if (tag_table_bursts[tag] != 0 || tag_done_addressed[tag])
          fail($sformatf("pass of tag %0d: %0d table bursts after the core reset but no done word",
                         tag, tag_table_bursts[tag]));
        $display("INFO %0.1f ns: the pass of tag %0d, ended before the core reset, was dropped", $realtime, tag);
        cut_passes_dropped++;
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

  // Reset of the packet side, at the moment that no packet can be accepted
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

  function automatic void check_passes();
    ended_pass_t entry;
    logic [63:0] expected;
    logic [63:0] found;
    bit          overflow;
    bit          error;
    int          mismatches;

    for (int i = 0; i < pending_passes.size(); i++) begin
      entry = pending_passes[i];
      if (!tag_done_seen[entry.tag])
        continue;

      overflow = model.expected_overflow(entry.pass);
      error    = tag_error_response[entry.tag];
      expected = model.expected_done_word(entry.pass, overflow, error);
      found    = tag_done_word[entry.tag];
      if (tag_done_undefined[entry.tag]) begin
        $display("INFO %0.1f ns: pass %0d done word undefined after an error response", $realtime, entry.pass);
      end else begin
        // Pool fields of release 1.2, bits [30:18]
        if (found[30:18] !== expected[30:18])
          fail($sformatf("pass %0d: done word %h has pool used up %b and chunks taken %0d, expected %b and %0d (%0d chunks needed, pool of %0d)",
                         entry.pass, found, found[18], found[30:19], expected[18], expected[30:19],
                         model.expected_chunks(entry.pass), tag_pool_chunks[entry.tag]));
        if ({found[63:31], found[17:0]} !== {expected[63:31], expected[17:0]})
          fail($sformatf("pass %0d: done word %h, expected %h (overflow %b, error %b)",
                         entry.pass, found, expected, overflow, error));
      end

      mismatches = model.check_pass(entry.pass, memory, tag_allow_drops[entry.tag]);
      if (mismatches != 0)
        fail($sformatf("pass %0d: %0d list mismatches in L2", entry.pass, mismatches));

      $display("INFO %0.1f ns: pass %0d checked, %0d record words, %0d chunks of %0d, %0d words undefined, done word %h (pool used up %b, chunks taken %0d)",
               $realtime, entry.pass, model.expected_record_words(entry.pass), model.expected_chunks(entry.pass),
               tag_pool_chunks[entry.tag], model.skipped_words, found, found[18], found[30:19]);
      pass_skipped_words[entry.pass] = model.skipped_words;
      passes_checked++;
      pending_passes.delete(i);
      i--;
    end
  endfunction

  always @(negedge core_clk) begin
    check_passes();
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================
  // Each reset input passes a two-flop synchronizer, so the logic behind a
  // port is in reset from the third edge after the input falls to the
  // second edge after it rises. With scan_mode high the synchronizers are
  // bypassed and the window is every edge at which the input is low. No
  // handshake may be offered in the window.

  int core_edges_in_core_reset = 0;
  int core_edges_in_axi_reset  = 0;
  int axi_edges_in_axi_reset   = 0;
  int core_edges_after_core    = 3;
  int core_edges_after_axi     = 3;
  int axi_edges_after_axi      = 3;
  int reset_windows_checked    = 0;

  // Edges since the input last rose, or 3 once the window is over
  function automatic void count_edges(logic reset_n, ref int in_reset, ref int after_release);
    if (!reset_n) begin
      in_reset++;
      after_release = 0;
    end else begin
      if (after_release < 3)
        after_release++;
      if (after_release == 3)
        in_reset = 0;
    end
  endfunction

  function automatic bit behind_reset(int in_reset, int after_release);
    if (scan_mode)
      return after_release == 0;
    return in_reset >= 3 && after_release <= 2;
  endfunction

  always @(posedge core_clk) begin
    count_edges(core_rst_n, core_edges_in_core_reset, core_edges_after_core);
    count_edges(axi_rst_n, core_edges_in_axi_reset, core_edges_after_axi);
    if (behind_reset(core_edges_in_core_reset, core_edges_after_core) ||
        behind_reset(core_edges_in_axi_reset, core_edges_after_axi)) begin
      if (core_edges_after_core != 0 || core_edges_after_axi != 0)
        reset_windows_checked++;
      if (prim_ready !== 1'b0)
        fail($sformatf("prim_ready is %b in core reset (core %0d edges low, %0d after release; AXI %0d low, %0d after release)",
                       prim_ready, core_edges_in_core_reset, core_edges_after_core,
                       core_edges_in_axi_reset, core_edges_after_axi));
    end
  end

  always @(posedge axi_clk) begin
    count_edges(axi_rst_n, axi_edges_in_axi_reset, axi_edges_after_axi);
    if (behind_reset(axi_edges_in_axi_reset, axi_edges_after_axi)) begin
      if (axi_edges_after_axi != 0)
        reset_windows_checked++;
      if (m_axi_bready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        fail($sformatf("AXI port in reset (%0d edges low, %0d after release): bready %b awvalid %b wvalid %b",
                       axi_edges_in_axi_reset, axi_edges_after_axi, m_axi_bready, m_axi_awvalid, m_axi_wvalid));
    end
  end

  // ==========================================================================
  // Write-buffer activity
  // ==========================================================================
  // The buffer models count words on their write edge, so the counts read at
  // the falling edge belong to the rising edge just passed.

  longint lane_words  [8];
  longint total_words = 0;
  longint last_write_cycle = 0;

  always @(negedge core_clk) begin
    longint total;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_words[lane] = longint'(bin_probe_pkg::wbuf_write_count[lane]);
      total += lane_words[lane];
    end
    if (total != total_words)
      last_write_cycle = core_cycle;
    total_words = total;
  end

  // ==========================================================================
  // Drain rate
  // ==========================================================================
  // Counted at every fabric edge while drain_watch is set. A lane is loaded
  // when at least 20 of its words are written but not yet fetched. At most 9
  // of them can belong to a segment still being written, so a loaded lane
  // always holds a whole segment for the drainer. The window runs from the
  // first to the last edge at which all eight lanes are loaded. The counts
  // are taken relative to the idle unit, because a run on a netlist may
  // start them anywhere.

  bit     drain_watch     = 1'b0;
  longint drain_cycle     = 0;
  longint drain_first     = -1;
  longint drain_last      = -1;
  longint drain_loaded    = 0;
  int     drain_idle_run  = 0;

  // Totals since the watch began: W beats, their words, AW bursts
  longint drain_count [3] = '{0, 0, 0};
  longint drain_start [3];
  longint drain_end   [3];

  // Idle W runs of 1, 2, 3 and 4 or more cycles, ended by a beat while
  // every lane is loaded
  longint drain_gaps  [4] = '{0, 0, 0, 0};

  longint drain_unread_base [8];

  function automatic longint unread_words(int lane);
    return longint'(bin_probe_pkg::wbuf_write_count[lane]) - longint'(bin_probe_pkg::wbuf_read_count[lane]);
  endfunction

  function automatic void drain_watch_start();
    for (int lane = 0; lane < 8; lane++)
      drain_unread_base[lane] = unread_words(lane);
    drain_watch = 1'b1;
  endfunction

  function automatic bit lanes_loaded();
    for (int lane = 0; lane < 8; lane++) begin
      if (unread_words(lane) - drain_unread_base[lane] < 20)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge axi_clk) begin
    bit beat;
    bit loaded;

    if (drain_watch) begin
      drain_cycle++;
      beat   = m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1;
      loaded = lanes_loaded();
      if (beat) begin
        drain_count[0]++;
        drain_count[1] += $countones(m_axi_wstrb) / 8;
        if (loaded && drain_idle_run > 0)
          drain_gaps[(drain_idle_run > 4) ? 3 : drain_idle_run - 1]++;
        drain_idle_run = 0;
      end else begin
        drain_idle_run++;
      end
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
        drain_count[2]++;

      if (loaded) begin
        if (drain_first < 0) begin
          drain_first = drain_cycle;
          drain_start = drain_count;
        end else begin
          drain_loaded++;
        end
        drain_last = drain_cycle;
        drain_end  = drain_count;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle_limit));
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

  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // All queued packets accepted
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || prim_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d packets still unaccepted after %0d core cycles", send_queue.size(), limit));
  endtask

  // Every ended pass has its done word and was checked
  task automatic wait_passes(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || pending_passes.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      foreach (pending_passes[i])
        fail($sformatf("pass %0d (tag %0d): no done word after %0d core cycles, %0d pool words written",
                       pending_passes[i].pass, pending_passes[i].tag, limit, tag_pool_writes[pending_passes[i].tag]));
    end
  endtask

  // No buffer write and no AXI traffic for a while
  task automatic wait_idle(int quiet, int limit);
    int     waited;
    longint bursts;
    longint bursts_cycle;
    waited       = 0;
    bursts       = bursts_accepted;
    bursts_cycle = core_cycle;
    while (waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (bursts_accepted != bursts || bursts_open != 0) begin
        bursts       = bursts_accepted;
        bursts_cycle = core_cycle;
      end
      if (core_cycle - last_write_cycle > longint'(quiet) && core_cycle - bursts_cycle > longint'(quiet) && !prim_valid)
        break;
    end
    if (waited >= limit)
      fail($sformatf("unit not idle after %0d core cycles", limit));
  endtask

  function automatic void figure(string name, real value);
    figure_lines.push_back($sformatf("FIGURE %s %0.1f", name, value));
  endfunction

  // ==========================================================================
  // Configuration and passes
  // ==========================================================================

  function automatic void centred_pattern(output logic [3:0] offsets[32]);
    foreach (offsets[k])
      offsets[k] = 4'b1010;
  endfunction

  // Odd columns sit 3/4 sample low and x offsets step along the row, so a
  // near-horizontal edge leaves every other sample of its row uncovered.
  function automatic void jitter_pattern(output logic [3:0] offsets[32]);
    for (int k = 0; k < 32; k++) begin
      offsets[k][3:2] = (k % 2 == 1) ? 2'd3 : 2'd0;
      offsets[k][1:0] = 2'((k + k / 8) % 4);
    end
  endfunction

  function automatic void random_pattern(output logic [3:0] offsets[32]);
    foreach (offsets[k])
      offsets[k] = 4'(stimulus_range(0, 15));
  endfunction

  function automatic void configure(int tag, int width, int height, logic [3:0] offsets[32],
                                    int pool_chunks, bit allow_drops);
    define_tag(tag, pool_chunks, allow_drops);
    send(model.make_grid(width, height));
    send(model.make_pattern(offsets));
    send(model.make_pool(tag_pool_base[tag], pool_chunks));
    send(model.make_table(tag_table_base[tag]));
  endfunction

  // Pool and table only, staged for the next start
  function automatic void stage(int tag, int pool_chunks, bit allow_drops);
    define_tag(tag, pool_chunks, allow_drops);
    send(model.make_pool(tag_pool_base[tag], pool_chunks));
    send(model.make_table(tag_table_base[tag]));
  endfunction

  function automatic void start_pass();
    send(model.make_start());
  endfunction

  function automatic void end_pass();
    send(model.make_end());
  endfunction

  // ==========================================================================
  // Primitives
  // ==========================================================================

  function automatic longint round_real(real value);
    return (value >= 0.0) ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(0.5 - value));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // A triangle around the whole grid, so every edge passes at every sample
  function automatic packet_t full_primitive(int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{256, 0, -256};
    b = '{0, 256, -256};
    c = '{64 * 256, 64 * 256, 2048 * 256};
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // Edges through three vertices (samples), interior positive. Coefficients
  // are scaled so that the larger of A and B is 8, which keeps C inside 24
  // bits for vertices up to about 1,500 samples from the origin.
  function automatic packet_t triangle(real vx[3], real vy[3], int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    real    ea;
    real    eb;
    real    ec;
    real    scale;
    real    centre_x;
    real    centre_y;
    int     j;

    centre_x = (vx[0] + vx[1] + vx[2]) / 3.0;
    centre_y = (vy[0] + vy[1] + vy[2]) / 3.0;
    for (int e = 0; e < 3; e++) begin
      j     = (e + 1) % 3;
      ea    = vy[e] - vy[j];
      eb    = vx[j] - vx[e];
      ec    = vx[e] * vy[j] - vx[j] * vy[e];
      scale = (ea < 0.0 ? -ea : ea) > (eb < 0.0 ? -eb : eb) ? (ea < 0.0 ? -ea : ea) : (eb < 0.0 ? -eb : eb);
      if (scale < 1.0e-6)
        scale = 1.0;
      if (ea * centre_x + eb * centre_y + ec < 0.0) begin
        ea = -ea;
        eb = -eb;
        ec = -ec;
      end
      a[e] = round_real(2048.0 * ea / scale);
      b[e] = round_real(2048.0 * eb / scale);
      c[e] = round_real(2048.0 * ec / scale);
    end
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // Triangle with its bin range from its bounding box
  function automatic packet_t bounded_triangle(real vx[3], real vy[3]);
    real min_x;
    real max_x;
    real min_y;
    real max_y;
    min_x = vx[0];
    max_x = vx[0];
    min_y = vy[0];
    max_y = vy[0];
    for (int i = 1; i < 3; i++) begin
      if (vx[i] < min_x) min_x = vx[i];
      if (vx[i] > max_x) max_x = vx[i];
      if (vy[i] < min_y) min_y = vy[i];
      if (vy[i] > max_y) max_y = vy[i];
    end
    return triangle(vx, vy,
                    clamp($rtoi(min_x / 32.0), 0, 31), clamp($rtoi(min_y / 16.0), 0, 15),
                    clamp($rtoi(max_x / 32.0), 0, 31), clamp($rtoi(max_y / 16.0), 0, 15));
  endfunction

  // Random triangle of size 0 (inside one 8x4 block), 1 (inside a bin),
  // 2 (a few bins) or 3 (a large part of the screen)
  function automatic packet_t random_triangle(int size, int width, int height);
    real vx [3];
    real vy [3];
    real origin_x;
    real origin_y;
    real span_x;
    real span_y;

    case (size)
      0: begin
        origin_x = 32.0 * stimulus_range(0, width - 1) + 8.0 * stimulus_range(0, 3);
        origin_y = 16.0 * stimulus_range(0, height - 1) + 4.0 * stimulus_range(0, 3);
        span_x   = 7.5;
        span_y   = 3.5;
      end
      1: begin
        origin_x = 32.0 * stimulus_range(0, width - 1) + stimulus_range(0, 8);
        origin_y = 16.0 * stimulus_range(0, height - 1) + stimulus_range(0, 4);
        span_x   = 24.0;
        span_y   = 12.0;
      end
      2: begin
        origin_x = stimulus_range(-16, 32 * width - 16);
        origin_y = stimulus_range(-8, 16 * height - 8);
        span_x   = 96.0;
        span_y   = 48.0;
      end
      default: begin
        origin_x = stimulus_range(-64, 32 * width / 2);
        origin_y = stimulus_range(-32, 16 * height / 2);
        span_x   = 32.0 * width;
        span_y   = 16.0 * height;
      end
    endcase
    for (int i = 0; i < 3; i++) begin
      vx[i] = origin_x + span_x * stimulus_range(0, 1024) / 1024.0;
      vy[i] = origin_y + span_y * stimulus_range(0, 1024) / 1024.0;
    end
    return bounded_triangle(vx, vy);
  endfunction

  // Random triangle with its vertices inside bin (bx, by)
  function automatic packet_t bin_triangle(int bx, int by);
    real vx [3];
    real vy [3];
    for (int i = 0; i < 3; i++) begin
      vx[i] = 32.0 * bx + 31.0 * stimulus_range(0, 1024) / 1024.0;
      vy[i] = 16.0 * by + 15.0 * stimulus_range(0, 1024) / 1024.0;
    end
    return triangle(vx, vy, bx, by, bx, by);
  endfunction

  // Triangle that makes every row of bin (bx, by) a runs or raw row under
  // the jitter pattern, so each bin gives a ten-word segment. The right edge
  // is near vertical and crosses every row. The two long edges are nearly
  // flat and meet far to the left, so the rows that they cross alternate
  // with the jittered y offsets and encode raw.
  function automatic packet_t dense_primitive(int bx, int by, int x0, int y0, int x1, int y1, int variant);
    longint a [3];
    longint b [3];
    longint c [3];
    real    shift;
    shift = 0.25 * (variant % 3);
    a[0] = -256;
    b[0] = 64;
    c[0] = round_real(256.0 * (32.0 * bx - 4.0 * by + 20.0 + shift));
    a[1] = 16;
    b[1] = 256;
    c[1] = round_real(-256.0 * (2.0 * bx + 16.0 * by + 1.6 + shift / 4.0));
    a[2] = 16;
    b[2] = -256;
    c[2] = round_real(256.0 * (13.6 - 2.0 * bx + 16.0 * by - shift / 4.0));
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // One horizontal or vertical edge in the given slot, the other two edges
  // open. Its gradient is a few units, so the edge values of nearby samples
  // are small, and each step moves the edge by 4/|gradient| quarter samples
  // from the first row or column of bin (bx, by) into the bin. Ties with
  // E = 0 come from the even gradients.
  function automatic packet_t tie_primitive(int slot, bit vertical, int gradient, int step,
                                            int bx, int by, int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    for (int e = 0; e < 3; e++) begin
      a[e] = 0;
      b[e] = 0;
      c[e] = 1;
    end
    a[slot] = vertical ? gradient : 0;
    b[slot] = vertical ? 0 : gradient;
    c[slot] = (gradient < 0) ? step : -step;
    c[slot] = c[slot] - a[slot] * 32 * bx - b[slot] * 16 * by;
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  // The sender is held with its valid low before a reset falls. At the
  // third edge the unit can no longer accept, so the tests reset the model
  // there and offer their next packet, which is held through the reset.

  task automatic settle_sender(int limit);
    int waited;
    sender_hold = 1'b1;
    waited      = 0;
    while (prim_valid && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    @(posedge core_clk);
    if (prim_valid)
      fail("sender: packet not accepted before the reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // sustained
  // --------------------------------------------------------------------------

  // Core cycles between two write counts of one lane, and the words that all
  // lanes wrote in that window
  task automatic lane_window(int lane, longint from_words, longint to_words,
                             output longint cycles, output longint words);
    longint start_cycle;
    longint start_total;
    int     waited;
    waited = 0;
    while (lane_words[lane] < from_words && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    start_cycle = core_cycle;
    start_total = total_words;
    while (lane_words[lane] < to_words && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    cycles = core_cycle - start_cycle;
    words  = total_words - start_total;
    if (waited >= 8000 || lane_words[lane] != to_words)
      fail($sformatf("lane %0d: window from %0d to %0d words not seen (at %0d)", lane, from_words, to_words, lane_words[lane]));
  endtask

  task automatic test_sustained();
    logic [3:0] offsets [32];
    longint     base;
    longint     cycles;
    longint     words;
    real        per_kbin;
    real        per_bin;
    longint     lane_base [8];
    longint     lane_first [8];
    longint     lane_last [8];
    int         waited;
    bit         done;
    real        worst;
    real        walk_cycles;
    real        steady_worst;
    real        normalized;
    int         tile;
    int         bx;
    int         by;

    cycle_limit = 16000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);

    // Whole grid, 64 bins a tile, measured over lane 0's bins 8 to 56
    base = lane_words[0];
    for (int lane = 0; lane < 8; lane++)
      lane_base[lane] = lane_words[lane];
    send(full_primitive(0, 0, 31, 15));

    // Columns 0 to 4, where lanes 0 and 4 take 16 bins and the others 8
    send(full_primitive(0, 0, 4, 15));

    // Lane 0's bins 1 to 6 fit in an empty buffer's 16 segments, so their
    // time is the tile's walk whatever the drainer does. The steady windows
    // are normalized to it rather than to full_bin_cycles, which a slow
    // drainer lengthens as well.
    lane_window(0, base + 2, base + 14, cycles, words);
    walk_cycles = cycles / 6.0;
    $display("INFO: lane 0 in an empty buffer, %0d core cycles for 6 bins", cycles);

    lane_window(0, base + 16, base + 16 + 96, cycles, words);
    per_kbin = 1000.0 * cycles / (words / 2.0);
    $display("INFO: all tiles, %0d core cycles, %0d words (%0d bins)", cycles, words, words / 2);
    lane_window(0, base + 128 + 6, base + 128 + 26, cycles, words);
    per_bin = cycles / 10.0;
    $display("INFO: lane 0 alone, %0d core cycles for 10 bins", cycles);
    figure("cycles_per_kbin", per_kbin);
    figure("full_bin_cycles", per_bin);

    // Five more whole grids, sent only now so that lane 0 ends its columns
    // alone as before
    for (int i = 0; i < 5; i++)
      send(full_primitive(0, 0, 31, 15));
    end_pass();

    // A drainer a little slower than the tiles can pass the first window on
    // the slack of the buffers and their length FIFOs. These windows start
    // at lane 0's word 160, once every lane has written 128 words, and each
    // is held to the goal on its own.
    waited = 0;
    while (lane_words[0] < base + 160 && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_words[lane] < lane_base[lane] + 128)
        fail($sformatf("sustained: lane %0d at its word %0d when the steady windows start",
                       lane, lane_words[lane] - lane_base[lane]));
    end
    steady_worst = 0.0;
    for (longint start = 160; start + 64 <= 736; start += 64) begin
      lane_window(0, base + start, base + start + 64, cycles, words);
      per_kbin   = 1000.0 * cycles / (words / 2.0);
      normalized = per_kbin * 16.0 / walk_cycles;
      $display("INFO: steady, lane 0 words %0d to %0d, %0d core cycles, %0d words (%0d bins), %0.1f cycles a kilobin",
               start, start + 64, cycles, words, words / 2, per_kbin);
      if (normalized > 2000.0)
        fail($sformatf("sustained: steady window at lane 0 words %0d to %0d, %0.1f cycles a kilobin normalized, above the goal of 2000",
                       start, start + 64, normalized));
      if (per_kbin > steady_worst)
        steady_worst = per_kbin;
    end
    figure("steady_cycles_per_kbin", steady_worst);
    wait_passes(6000);

    // Raw bins of ten words, one even and one odd lane at a time so that
    // each fabric reader serves a single lane and keeps up. Each lane starts
    // with about 128 words of credit, so it is measured over its bins 60 to
    // 80, when it lives on fresh credits alone.
    jitter_pattern(offsets);
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);
    worst = 0.0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_base[lane]  = lane_words[lane];
        lane_first[lane] = -1;
        lane_last[lane]  = -1;
      end
      for (int i = 0; i < 160; i++) begin
        tile = 2 * pair + i % 2;
        bx   = tile % 4 + 4 * ((i / 2) % 8);
        by   = tile / 4 + 2 * ((i / 16) % 8);
        send(dense_primitive(bx, by, bx, by, bx, by, i));
      end
      waited = 0;
      done   = 1'b0;
      while (!done && waited < 4000) begin
        @(negedge core_clk);
        waited++;
        done = 1'b1;
        for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
          if (lane_first[lane] < 0 && lane_words[lane] >= lane_base[lane] + 600)
            lane_first[lane] = core_cycle;
          if (lane_last[lane] < 0 && lane_words[lane] >= lane_base[lane] + 800)
            lane_last[lane] = core_cycle;
          if (lane_last[lane] < 0)
            done = 1'b0;
        end
      end
      for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
        if (lane_last[lane] < 0 || lane_first[lane] < 0)
          fail($sformatf("sustained: lane %0d wrote %0d of its raw bins' words", lane, lane_words[lane] - lane_base[lane]));
        else if ((lane_last[lane] - lane_first[lane]) / 20.0 > worst)
          worst = (lane_last[lane] - lane_first[lane]) / 20.0;
      end
    end
    end_pass();
    $display("INFO: raw bins, at most %0.2f core cycles a bin in any lane", worst);
    if (worst > 16.5)
      fail($sformatf("sustained: a lane took %0.2f core cycles a raw bin, more than the 16 of its walk", worst));
    figure("raw_bin_cycles", worst);
    wait_passes(6000);
  endtask

  // --------------------------------------------------------------------------
  // latency
  // --------------------------------------------------------------------------

  task automatic test_latency();
    logic [3:0] offsets [32];
    real        vx [3];
    real        vy [3];
    longint     accepted;
    longint     words_before [8];
    int         bx;
    int         by;
    int         worst;
    int         latency;
    int         lane_seen;
    int         waited;

    cycle_limit = 6000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);

    worst = 0;
    for (int tile = 0; tile < 8; tile++) begin
      // Far bin of this tile, triangle inside its first block
      bx = 4 * (7 - tile % 4) + tile % 4;
      by = 2 * (7 - tile / 4) + tile / 4;
      vx = '{32.0 * bx + 1.0, 32.0 * bx + 6.5, 32.0 * bx + 2.0};
      vy = '{16.0 * by + 0.5, 16.0 * by + 1.0, 16.0 * by + 3.5};
      for (int lane = 0; lane < 8; lane++)
        words_before[lane] = lane_words[lane];
      send(triangle(vx, vy, bx, by, bx, by));
      wait_sent(100);
      accepted  = last_accept_cycle;
      lane_seen = -1;
      waited    = 0;
      while (lane_seen < 0 && waited < 200) begin
        @(negedge core_clk);
        waited++;
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_seen < 0 && lane_words[lane] != words_before[lane])
            lane_seen = lane;
        end
      end
      latency = int'(core_cycle - accepted);
      if (lane_seen != tile)
        fail($sformatf("latency: first record of bin (%0d,%0d) in lane %0d, expected lane %0d", bx, by, lane_seen, tile));
      $display("INFO: tile %0d, bin (%0d,%0d): first record %0d core cycles after acceptance", tile, bx, by, latency);
      if (latency > worst)
        worst = latency;
      wait_idle(40, 1000);
    end
    figure("first_record_cycles", worst);
    end_pass();
    wait_passes(2000);
  endtask

  // --------------------------------------------------------------------------
  // virus
  // --------------------------------------------------------------------------

  // Sliver lines of bin (0, 0), moved to any bin by adjusting C. Both
  // orientations close the triangle with a vertical edge outside the bin.
  typedef struct {
    longint a;
    longint b;
    longint c;
  } edge_t;

  edge_t lower_lines [2][$];
  edge_t upper_lines [2][$];

  function automatic packet_t sliver(int id, int orientation, edge_t lower, edge_t upper, int bx, int by);
    longint a [3];
    longint b [3];
    longint c [3];
    a[0] = lower.a;
    b[0] = lower.b;
    c[0] = lower.c;
    a[1] = upper.a;
    b[1] = upper.b;
    c[1] = upper.c;
    a[2] = (orientation == 0) ? 256 : -256;
    b[2] = 0;
    c[2] = (orientation == 0) ? 256 * 64 : 256 * 96;
    for (int e = 0; e < 3; e++)
      c[e] = c[e] - a[e] * 32 * bx - b[e] * 16 * by;
    return model.make_primitive(id, bx, by, bx, by, a, b, c);
  endfunction

  function automatic int raw_rows(packet_t p, int bx, int by, int first_row, int last_row);
    logic [511:0] mask;
    int           count;
    mask  = model.bin_mask(p, bx, by);
    count = 0;
    for (int r = first_row; r <= last_row; r++) begin
      if (model.row_kind(mask[32*r +: 32]) == 2'd3)
        count++;
    end
    return count;
  endfunction

  // Lines with slopes near 1/8 cross three or four rows of a bin, each over
  // about six columns, and under the jitter pattern every such crossing
  // alternates covered and uncovered samples. Only placements that leave at
  // least three raw rows in their half of the bin are kept.
  function automatic void find_sliver_lines();
    edge_t   line;
    edge_t   open_edge;
    packet_t p;
    open_edge = '{a: 0, b: 0, c: 1};
    for (int orientation = 0; orientation < 2; orientation++) begin
      lower_lines[orientation].delete();
      upper_lines[orientation].delete();
      for (int slope = 29; slope <= 32; slope++) begin
        for (int offset = 0; offset < 128; offset++) begin
          line.a = (orientation == 0) ? -longint'(slope) : longint'(slope);
          line.b = 256;
          line.c = -4 * offset - ((orientation == 0) ? 0 : 32 * slope);
          p = sliver(0, orientation, line, open_edge, 0, 0);
          if (raw_rows(p, 0, 0, 0, 7) >= 3)
            lower_lines[orientation].push_back(line);
          line.b = -256;
          line.c = 4096 - 4 * offset - ((orientation == 0) ? 0 : 32 * slope);
          p = sliver(0, orientation, open_edge, line, 0, 0);
          if (raw_rows(p, 0, 0, 8, 15) >= 3)
            upper_lines[orientation].push_back(line);
        end
      end
      if (lower_lines[orientation].size() == 0 || upper_lines[orientation].size() == 0)
        fail($sformatf("virus: no sliver line of orientation %0d gives three raw rows", orientation));
    end
  endfunction

  task automatic test_virus();
    logic [3:0] offsets [32];
    longint     base [8];
    longint     history [8][$];
    longint     started;
    real        start_ns;
    real        end_ns;
    int         rows_raw;
    int         words_sent;
    int         window_words;
    logic [63:0] segment [$];
    packet_t    p;
    bit         all_busy;
    bit         slowed;
    int         bx;
    int         by;
    int         orientation;

    cycle_limit = 9000;
    jitter_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);
    find_sliver_lines();
    if (errors != 0)
      return;

    // One sliver a bin, in an order that feeds all eight tiles in turn
    rows_raw   = 0;
    words_sent = 0;
    for (int i = 0; i < 768; i++) begin
      bx          = (i % 4) + 4 * ((i / 8) % 8);
      by          = ((i / 4) % 2) + 2 * ((i / 64) % 8);
      orientation = stimulus_range(0, 1);
      p = sliver(next_id++, orientation,
                 lower_lines[orientation][stimulus_range(0, lower_lines[orientation].size() - 1)],
                 upper_lines[orientation][stimulus_range(0, upper_lines[orientation].size() - 1)],
                 bx, by);
      rows_raw += raw_rows(p, bx, by, 0, 15);
      model.expected_segment(p, bx, by, segment);
      words_sent += segment.size();
      send(p);
    end
    end_pass();
    $display("INFO: %0.2f raw rows and %0.2f record words a bin", rows_raw / 768.0, words_sent / 768.0);
    figure("virus_raw_rows_per_bin", rows_raw / 768.0);
    if (rows_raw < 6 * 768)
      fail($sformatf("virus: %0.2f raw rows a bin, fewer than six", rows_raw / 768.0));

    // Window: every lane writing, until one lane falls below 85% of one
    // bin's words per 16 cycles over the last 64 cycles
    for (int lane = 0; lane < 8; lane++)
      base[lane] = lane_words[lane];
    window_words = (4 * 85 * words_sent) / (768 * 100);
    all_busy = 1'b0;
    started  = 0;
    start_ns = 0.0;
    while (!all_busy && core_cycle < cycle_limit - 10) begin
      @(negedge core_clk);
      all_busy = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_words[lane] == base[lane])
          all_busy = 1'b0;
      end
    end
    started  = core_cycle;
    start_ns = $realtime;
    slowed   = 1'b0;
    end_ns   = 0.0;
    core_cycles(48);
    while (!slowed && core_cycle < cycle_limit - 10) begin
      @(negedge core_clk);
      for (int lane = 0; lane < 8; lane++) begin
        history[lane].push_back(lane_words[lane]);
        if (history[lane].size() > 64) begin
          if (history[lane][64] - history[lane][0] < longint'(window_words))
            slowed = 1'b1;
          void'(history[lane].pop_front());
        end
      end
    end
    end_ns = $realtime - 64.0 * core_period_ns;
    $display("INFO: full rate from core cycle %0d for %0d cycles", started, core_cycle - 64 - started);
    if (end_ns <= start_ns + 100.0 * core_period_ns)
      fail($sformatf("virus: full-rate window of %0.1f ns is too short", end_ns - start_ns));
    figure("virus_start_ns", start_ns);
    figure("virus_end_ns", end_ns);
    wait_passes(8000);
  endtask

  // --------------------------------------------------------------------------
  // virus_raw
  // --------------------------------------------------------------------------

  // Of the sliver lines, only those that leave four raw rows in their half
  // of the bin, which one edge cannot exceed under a 3/4-sample jitter
  function automatic void keep_richest_lines();
    edge_t   open_edge;
    edge_t   kept [$];
    packet_t p;
    open_edge = '{a: 0, b: 0, c: 1};
    for (int orientation = 0; orientation < 2; orientation++) begin
      kept.delete();
      foreach (lower_lines[orientation][i]) begin
        p = sliver(0, orientation, lower_lines[orientation][i], open_edge, 0, 0);
        if (raw_rows(p, 0, 0, 0, 7) >= 4)
          kept.push_back(lower_lines[orientation][i]);
      end
      lower_lines[orientation] = kept;
      kept.delete();
      foreach (upper_lines[orientation][i]) begin
        p = sliver(0, orientation, open_edge, upper_lines[orientation][i], 0, 0);
        if (raw_rows(p, 0, 0, 8, 15) >= 4)
          kept.push_back(upper_lines[orientation][i]);
      end
      upper_lines[orientation] = kept;
      if (lower_lines[orientation].size() == 0 || upper_lines[orientation].size() == 0)
        fail($sformatf("virus_raw: no sliver line of orientation %0d gives four raw rows", orientation));
    end
  endfunction

  // The virus with the richest lines alone, and the same window rule
  task automatic test_virus_raw();
    logic [3:0]  offsets [32];
    longint      base [8];
    longint      history [8][$];
    real         start_ns;
    real         end_ns;
    int          rows_raw;
    int          words_sent;
    int          window_words;
    logic [63:0] segment [$];
    packet_t     p;
    bit          all_busy;
    bit          slowed;
    int          bx;
    int          by;
    int          orientation;

    cycle_limit = 9000;
    jitter_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);
    find_sliver_lines();
    keep_richest_lines();
    if (errors != 0)
      return;

    rows_raw   = 0;
    words_sent = 0;
    for (int i = 0; i < 768; i++) begin
      bx          = (i % 4) + 4 * ((i / 8) % 8);
      by          = ((i / 4) % 2) + 2 * ((i / 64) % 8);
      orientation = stimulus_range(0, 1);
      p = sliver(next_id++, orientation,
                 lower_lines[orientation][stimulus_range(0, lower_lines[orientation].size() - 1)],
                 upper_lines[orientation][stimulus_range(0, upper_lines[orientation].size() - 1)],
                 bx, by);
      rows_raw += raw_rows(p, bx, by, 0, 15);
      model.expected_segment(p, bx, by, segment);
      words_sent += segment.size();
      send(p);
    end
    end_pass();
    $display("INFO: %0.2f raw rows and %0.2f record words a bin", rows_raw / 768.0, words_sent / 768.0);
    figure("virus_raw_rows_per_bin", rows_raw / 768.0);

    for (int lane = 0; lane < 8; lane++)
      base[lane] = lane_words[lane];
    window_words = (4 * 85 * words_sent) / (768 * 100);
    all_busy = 1'b0;
    while (!all_busy && core_cycle < cycle_limit - 10) begin
      @(negedge core_clk);
      all_busy = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_words[lane] == base[lane])
          all_busy = 1'b0;
      end
    end
    start_ns = $realtime;
    slowed   = 1'b0;
    core_cycles(48);
    while (!slowed && core_cycle < cycle_limit - 10) begin
      @(negedge core_clk);
      for (int lane = 0; lane < 8; lane++) begin
        history[lane].push_back(lane_words[lane]);
        if (history[lane].size() > 64) begin
          if (history[lane][64] - history[lane][0] < longint'(window_words))
            slowed = 1'b1;
          void'(history[lane].pop_front());
        end
      end
    end
    end_ns = $realtime - 64.0 * core_period_ns;
    if (end_ns <= start_ns + 100.0 * core_period_ns)
      fail($sformatf("virus_raw: full-rate window of %0.1f ns is too short", end_ns - start_ns));
    figure("virus_start_ns", start_ns);
    figure("virus_end_ns", end_ns);
    wait_passes(8000);
  endtask

  // --------------------------------------------------------------------------
  // mixed
  // --------------------------------------------------------------------------

  task automatic test_mixed();
    logic [3:0] offsets [32];
    packet_t    odd;
    real        vx [3];
    real        vy [3];
    int         bx;
    int         by;
    int         tie_case;

    cycle_limit = 16000;
    gap_percent = 20;
    aw_ready_percent = 80;
    w_ready_percent  = 80;
    b_delay_max      = 12;

    // Discarded outside a pass
    odd = '0;
    odd[3:0] = 4'd9;
    send(odd);
    send(full_primitive(0, 0, 31, 15));
    end_pass();
    odd[3:0] = 4'd0;
    send(odd);

    // Pass on a 23 x 11 grid with a random pattern
    random_pattern(offsets);
    configure(0, 23, 11, offsets, 4096, 1'b0);
    start_pass();
    start_pass();
    for (int i = 0; i < 36; i++) begin
      send(random_triangle(i % 3, 23, 11));
      if (i % 9 == 4) begin
        odd = '0;
        odd[3:0] = 4'(8 + i % 8);
        odd[255:4] = {63{4'(i)}};
        send(odd);
      end
    end

    // Back-to-back primitives in one bin
    for (int i = 0; i < 6; i++) begin
      vx = '{165.0 + i, 190.0 - i, 170.0 + 2 * i};
      vy = '{49.0 + i, 52.0 + i, 62.0 - i};
      send(triangle(vx, vy, 5, 3, 5, 3));
    end

    // Large primitives over consecutive owned bins, ranges past the grid
    send(random_triangle(3, 23, 11));
    vx = '{-40.0, 900.0, 300.0};
    vy = '{20.0, 60.5, 170.0};
    send(triangle(vx, vy, 0, 0, 31, 15));
    send(full_primitive(20, 9, 31, 15));
    send(full_primitive(25, 0, 31, 15));
    end_pass();

    // Discarded between passes
    send(random_triangle(2, 32, 16));
    end_pass();

    // Pass on the whole grid with the jitter pattern and dense bins
    jitter_pattern(offsets);
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 24; i++)
      send(random_triangle(i % 4, 32, 16));
    for (int i = 0; i < 16; i++)
      send(dense_primitive(3 + i % 2, 5, 3 + i % 2, 5, 3 + i % 2, 5, i));
    send(dense_primitive(6, 2, 4, 2, 11, 3, 0));

    // Long lists of records of every length, so that records cross chunks
    // at every word position
    for (int i = 0; i < 192; i++) begin
      bx = 8 + i % 4;
      by = 6 + (i / 4) % 2;
      if (i % 3 == 0)
        send(dense_primitive(bx, by, bx, by, bx, by, i));
      else
        send(bin_triangle(bx, by));
    end
    end_pass();

    // Pass on a 26 x 13 grid, whose last bin column is odd, with edges on
    // and beside the samples of the first four rows or columns of a bin.
    // Horizontal edges run through a row of four bins, so every tile sees
    // each of them, and vertical edges through a column of two.
    centred_pattern(offsets);
    configure(2, 26, 13, offsets, 4096, 1'b0);
    start_pass();
    tie_case = 0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int vertical = 0; vertical < 2; vertical++) begin
        for (int size = 2; size <= 3; size++) begin
          for (int sign = -1; sign <= 1; sign += 2) begin
            for (int step = 0; step <= 4 * size; step++) begin
              if (vertical) begin
                bx = tie_case % 4 + 4 * ((tie_case / 4) % 6);
                by = 2 * ((tie_case / 24) % 6);
                send(tie_primitive(slot, 1'b1, sign * size, step, bx, by, bx, by, bx, by + 1));
              end else begin
                by = 2 * (tie_case % 6);
                send(tie_primitive(slot, 1'b0, sign * size, step, 0, by, 0, by, 3, by));
                send(tie_primitive(slot, 1'b0, sign * size, step, 0, by + 1, 0, by + 1, 3, by + 1));
              end
              tie_case++;
            end
          end
        end
      end
    end
    send(full_primitive(20, 9, 31, 15));
    end_pass();
    wait_passes(14000);
  endtask

  // --------------------------------------------------------------------------
  // core_reset
  // --------------------------------------------------------------------------

  // The sender is held first, and the model is reset at the third edge
  task automatic core_reset_begin(string reason);
    longint outstanding;
    settle_sender(50);
    outstanding = bursts_open;
    #(0.31);
    core_rst_n = 1'b0;
    core_cycles(3);
    take_reset(1'b0);
    send_queue.delete();
    $display("INFO %0.1f ns: core_rst_n low %s, %0d bursts outstanding", $realtime, reason, outstanding);
  endtask

  // The packet queued during the reset is offered throughout, so it is
  // taken in the first cycle in which prim_ready is high
  task automatic core_reset_end(int low_cycles);
    longint released;
    longint accepted_before;
    sender_hold = 1'b0;
    core_cycles(low_cycles);
    #(0.23);
    core_rst_n      = 1'b1;
    released        = core_cycle;
    accepted_before = packets_accepted;
    while (packets_accepted == accepted_before) begin
      @(posedge core_clk);
      if (core_cycle - released > 3000) begin
        fail("core_reset: prim_ready did not rise after the reset");
        break;
      end
    end
    $display("INFO: first packet accepted %0d core cycles after core_rst_n rose", last_accept_cycle - released);
  endtask

  task automatic wait_for(string what, int tag, bit done_word, int limit);
    int waited;
    waited = 0;
    while ((done_word ? !tag_done_addressed[tag] : tag_table_bursts[tag] == 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s of tag %0d not started after %0d core cycles", what, tag, limit));
  endtask

  task automatic test_core_reset();
    logic [3:0] offsets [32];

    cycle_limit = 20000;
    jitter_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    w_ready_percent = 35;
    b_delay_max     = 60;
    for (int i = 0; i < 400; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i));

    // Reset once bursts are outstanding and the lanes hold segments
    core_cycles(400);
    if (bursts_open == 0)
      fail("core_reset: no burst outstanding at the reset");
    if (send_queue.size() == 0)
      fail("core_reset: the whole pass was accepted before the reset");
    core_reset_begin("in mid-pass");

    // New pass on the same bins, its first packet held through the reset
    centred_pattern(offsets);
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    core_reset_end(6);
    w_ready_percent = 90;
    b_delay_max     = 8;
    for (int i = 0; i < 40; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i + 1));
    send(full_primitive(0, 0, 7, 3));
    end_pass();
    wait_passes(6000);

    // Reset while the table of an ended pass is written, with the next pass
    // in traffic behind it
    jitter_pattern(offsets);
    configure(2, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 24; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();
    configure(3, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 200; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i));
    wait_for("table", 2, 1'b0, 4000);
    core_reset_begin("while the table is written");
    centred_pattern(offsets);
    configure(4, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    core_reset_end(4);
    for (int i = 0; i < 12; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();

    // Reset while the done word is on its way
    b_delay_max = 40;
    wait_for("done word", 4, 1'b1, 4000);
    core_reset_begin("while the done word is written");
    configure(5, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    core_reset_end(3);
    w_ready_percent = 30;
    b_delay_max     = 60;
    for (int i = 0; i < 120; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i));
    end_pass();

    // Reset once the end is accepted but its records are still draining,
    // so the pass is dropped and not counted. The next pass has just
    // started, so the port register last held a start packet, which must
    // not be taken again after the reset.
    configure(6, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(3000);
    core_reset_begin("after an accepted end and start");
    configure(7, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    core_reset_end(5);
    w_ready_percent = 90;
    b_delay_max     = 8;
    for (int i = 0; i < 12; i++)
      send(random_triangle(i % 3, 32, 16));
    send(full_primitive(0, 0, 31, 15));
    end_pass();
    wait_passes(6000);
    if (cut_passes_completed == 0 || cut_passes_dropped == 0)
      fail($sformatf("core_reset: of the passes ended before a reset, %0d were completed and %0d dropped",
                     cut_passes_completed, cut_passes_dropped));
  endtask

  // --------------------------------------------------------------------------
  // axi_reset
  // --------------------------------------------------------------------------

  // Reset of the whole unit, the sender held first
  task automatic axi_reset_begin(string reason);
    settle_sender(50);
    $display("INFO %0.1f ns: axi_rst_n low %s, %0d bursts outstanding, %0d packets still queued",
             $realtime, reason, bursts_open, send_queue.size());
    #(0.19);
    axi_rst_n = 1'b0;
    core_cycles(3);
    take_reset(1'b1);
  endtask

  // The next packet is offered throughout the reset
  task automatic axi_reset_end(int low_cycles);
    longint released;
    longint accepted_before;
    sender_hold = 1'b0;
    axi_cycles(low_cycles);
    #(0.21);
    axi_rst_n       = 1'b1;
    released        = core_cycle;
    accepted_before = packets_accepted;
    while (packets_accepted == accepted_before) begin
      @(posedge core_clk);
      if (core_cycle - released > 3000) begin
        fail("axi_reset: prim_ready did not rise after the reset");
        break;
      end
    end
    $display("INFO: first packet accepted %0d core cycles after axi_rst_n rose", last_accept_cycle - released);
  endtask

  task automatic test_axi_reset();
    logic [3:0] offsets [32];
    longint     bursts_after;

    cycle_limit = 16000;
    jitter_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    w_ready_percent = 50;
    b_delay_max     = 40;
    for (int i = 0; i < 400; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i));
    send(full_primitive(0, 0, 31, 15));
    end_pass();

    // Reset in mid-traffic with the rest of the pass still queued
    core_cycles(400);
    if (send_queue.size() == 0)
      fail("axi_reset: the whole pass was accepted before the reset");
    axi_reset_begin("in mid-pass");
    axi_reset_end(8);

    // The rest of the interrupted pass is discarded, so nothing is written
    bursts_after = bursts_accepted;
    wait_sent(4000);
    core_cycles(300);
    if (bursts_accepted != bursts_after)
      fail($sformatf("axi_reset: %0d bursts after the reset without a pass", bursts_accepted - bursts_after));

    // Clean pass
    centred_pattern(offsets);
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 40; i++)
      send(dense_primitive(i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i % 8, (i / 8) % 4, i + 1));
    send(full_primitive(0, 0, 31, 15));
    end_pass();
    wait_passes(5000);

    // Reset while the table is written, the next pass queued behind it
    configure(2, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 16; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();
    wait_for("table", 2, 1'b0, 4000);
    axi_reset_begin("while the table is written");
    jitter_pattern(offsets);
    configure(3, 32, 16, offsets, 4096, 1'b0);
    axi_reset_end(5);
    start_pass();
    for (int i = 0; i < 16; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();

    // Reset while the done word is on its way
    b_delay_max = 30;
    wait_for("done word", 3, 1'b1, 4000);
    axi_reset_begin("while the done word is written");
    configure(4, 32, 16, offsets, 4096, 1'b0);
    axi_reset_end(3);
    b_delay_max = 8;
    start_pass();
    for (int i = 0; i < 16; i++)
      send(random_triangle(i % 3, 32, 16));
    send(full_primitive(0, 0, 31, 15));
    end_pass();
    wait_passes(5000);
  endtask

  // --------------------------------------------------------------------------
  // end_after_full
  // --------------------------------------------------------------------------

  task automatic test_end_after_full();
    logic [3:0] offsets [32];

    cycle_limit = 8000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    send(full_primitive(0, 0, 31, 15));
    end_pass();

    // The next pass follows at once
    jitter_pattern(offsets);
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    for (int i = 0; i < 16; i++)
      send(random_triangle(i % 3, 32, 16));
    send(full_primitive(0, 0, 31, 15));
    end_pass();
    wait_passes(7000);
  endtask

  // --------------------------------------------------------------------------
  // pool_change
  // --------------------------------------------------------------------------

  task automatic test_pool_change();
    logic [3:0] offsets [32];

    cycle_limit = 8000;
    aw_ready_percent = 70;
    b_delay_max      = 10;
    random_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    send(full_primitive(0, 0, 31, 7));
    for (int i = 0; i < 10; i++)
      send(random_triangle(i % 3, 32, 16));

    // Staged for the next pass while this one runs
    stage(1, 600, 1'b0);
    for (int i = 0; i < 10; i++)
      send(random_triangle(i % 3, 32, 16));
    send(full_primitive(0, 8, 31, 15));
    end_pass();

    start_pass();
    for (int i = 0; i < 12; i++)
      send(random_triangle(i % 3, 32, 16));
    stage(2, 4096, 1'b0);
    end_pass();
    start_pass();
    send(full_primitive(0, 0, 15, 7));
    end_pass();
    wait_passes(7000);
  endtask

  // --------------------------------------------------------------------------
  // collision
  // --------------------------------------------------------------------------

  // This run holds scan_mode high throughout, so its resets bypass the
  // synchronizers that every other run goes through
  task automatic test_collision();
    logic [3:0] offsets [32];

    cycle_limit = 8000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();

    // Bins bx and bx xor 2 of a row finish together in tiles 0 and 2, 1 and 3.
    // Row 0 gets 72 one-word records a bin, so its lists cross a chunk with
    // a record that must send the link word first.
    for (int i = 0; i < 144; i++) begin
      case (i % 4)
        0: send(full_primitive(0, 0, 3, 0));
        1: send(full_primitive(0, 0, 3, 1));
        2: send(full_primitive(4, 3, 7, 3));
        default: send(full_primitive(8, 6, 11, 7));
      endcase
    end
    end_pass();
    wait_passes(7000);

    // Each reset alone, taking effect at the first edge
    core_reset_begin("with scan_mode high");
    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    core_reset_end(2);
    for (int i = 0; i < 8; i++)
      send(full_primitive(4 * i, 0, 4 * i + 3, 1));
    end_pass();
    wait_passes(3000);
    axi_reset_begin("with scan_mode high");
    configure(2, 32, 16, offsets, 4096, 1'b0);
    axi_reset_end(2);
    start_pass();
    for (int i = 0; i < 8; i++)
      send(full_primitive(4 * i, 2, 4 * i + 3, 3));
    end_pass();
    wait_passes(3000);
  endtask

  // --------------------------------------------------------------------------
  // overflow
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    logic [3:0] offsets [32];

    cycle_limit = 10000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 7, 1'b1);
    start_pass();
    send(full_primitive(0, 0, 31, 15));
    for (int i = 0; i < 70; i++)
      send(full_primitive(0, 0, 1, 0));

    // Records with payload, most of which find no chunk
    for (int i = 0; i < 16; i++)
      send(random_triangle(1 + i % 2, 32, 16));
    end_pass();

    // Empty pool: every record dropped
    stage(1, 0, 1'b1);
    start_pass();
    send(full_primitive(0, 0, 7, 3));
    for (int i = 0; i < 8; i++)
      send(random_triangle(1, 32, 16));
    end_pass();

    // Clean pass with the largest pool
    jitter_pattern(offsets);
    configure(2, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    send(full_primitive(0, 0, 31, 15));
    for (int i = 0; i < 8; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();
    wait_passes(9000);
  endtask

  // --------------------------------------------------------------------------
  // axi_error
  // --------------------------------------------------------------------------

  task automatic test_axi_error();
    logic [3:0] offsets [32];

    cycle_limit = 8000;
    centred_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    error_burst = bursts_accepted + 37;
    send(full_primitive(0, 0, 31, 15));
    for (int i = 0; i < 8; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();
    wait_passes(4000);
    if (!tag_error_response[0])
      fail("axi_error: the chosen burst was not in the first pass");
    if (!pass_skipped_words.exists(0) || pass_skipped_words[0] == 0)
      fail("axi_error: no word of the errored burst was left out of the list check");

    configure(1, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    send(full_primitive(0, 0, 31, 7));
    end_pass();
    wait_passes(3000);
  endtask

  // --------------------------------------------------------------------------
  // stalls
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    logic [3:0] offsets [32];

    cycle_limit = 16000;
    aw_ready_percent = 60;
    w_ready_percent  = 60;
    b_delay_max      = 30;
    jitter_pattern(offsets);
    configure(0, 32, 16, offsets, 4096, 1'b0);
    start_pass();

    // Records of several beats first, so that the stalls catch them in
    // every reader state, then one-word records
    for (int i = 0; i < 240; i++) begin
      if (i % 4 == 3)
        send(random_triangle(1 + i % 2, 32, 16));
      else
        send(dense_primitive(i % 32, (i / 32) % 16, i % 32, (i / 32) % 16, i % 32, (i / 32) % 16, i));
    end
    send(full_primitive(0, 0, 31, 15));
    for (int i = 0; i < 10; i++)
      send(random_triangle(i % 3, 32, 16));
    end_pass();

    // Long stretches with no address or no data accepted, then many short
    // ones, so that both readers often finish a record behind a held beat
    for (int round = 0; round < 4; round++) begin
      core_cycles(120);
      aw_hold = (round != 3);
      w_hold  = (round != 1);
      axi_cycles(300);
      aw_hold = 1'b0;
      w_hold  = 1'b0;
    end
    for (int round = 0; round < 40; round++) begin
      axi_cycles(stimulus_range(4, 30));
      aw_hold = 1'b1;
      axi_cycles(stimulus_range(20, 80));
      aw_hold = 1'b0;
    end
    wait_passes(12000);
  endtask

  // --------------------------------------------------------------------------
  // drain
  // --------------------------------------------------------------------------

  // Each reader takes 19 fabric cycles and sends 4 beats for a raw segment,
  // so the two give 8/19 = 0.421 beats a cycle. The floor lies between that
  // and 4/19 + 4/20 = 0.411, so one more cycle a segment in either reader
  // fails the test.
  localparam int  DRAIN_BINS       = 640;
  localparam int  DRAIN_MIN_WINDOW = 1000;
  localparam real DRAIN_FLOOR      = 0.415;

  // Raw bins of ten words for every tile in turn, far faster than the
  // drainer takes them, with the L2 ready in every cycle. The test may
  // follow another in the same run, so it takes the first free tag and sets
  // its watchdog from the current cycle.
  task automatic test_drain();
    logic [3:0] offsets [32];
    int         tag;
    int         tile;
    int         bx;
    int         by;
    longint     cycles;
    longint     beats;
    longint     words;
    longint     bursts;
    real        beat_rate;
    real        burst_rate;

    cycle_limit      = core_cycle + 12000;
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    b_delay_max      = 0;
    aw_hold          = 1'b0;
    w_hold           = 1'b0;
    tag = 0;
    while (tag < TAGS && tag_state[tag] != TAG_FREE)
      tag++;
    if (tag == TAGS) begin
      fail("drain: no free tag");
      return;
    end

    jitter_pattern(offsets);
    configure(tag, 32, 16, offsets, 4096, 1'b0);
    start_pass();
    wait_sent(200);
    wait_idle(40, 1000);

    drain_watch_start();
    for (int i = 0; i < DRAIN_BINS; i++) begin
      tile = i % 8;
      bx   = tile % 4 + 4 * ((i / 8) % 8);
      by   = tile / 4 + 2 * ((i / 64) % 8);
      send(dense_primitive(bx, by, bx, by, bx, by, i));
    end
    end_pass();
    wait_passes(10000);
    drain_watch = 1'b0;

    cycles = drain_last - drain_first;
    beats  = drain_end[0] - drain_start[0];
    words  = drain_end[1] - drain_start[1];
    bursts = drain_end[2] - drain_start[2];
    $display("INFO: drain window of %0d fabric cycles from cycle %0d of the watch, all lanes loaded at %0d of its edges",
             cycles, drain_first, drain_loaded);
    $display("INFO: drain %0d W beats, %0d AW bursts, %0d words (%0.2f a beat), %0d beats in the whole pass",
             beats, bursts, words, (beats > 0) ? real'(words) / beats : 0.0, drain_count[0]);
    $display("INFO: drain idle W runs of 1, 2, 3 and 4 or more cycles: %0d %0d %0d %0d",
             drain_gaps[0], drain_gaps[1], drain_gaps[2], drain_gaps[3]);
    if (cycles < DRAIN_MIN_WINDOW || beats == 0) begin
      fail($sformatf("drain: window of %0d fabric cycles with %0d W beats, at least %0d cycles and one beat expected",
                     cycles, beats, DRAIN_MIN_WINDOW));
      return;
    end

    beat_rate  = real'(beats) / cycles;
    burst_rate = real'(bursts) / cycles;
    $display("INFO: drain %0.4f W beats and %0.4f AW bursts a fabric cycle, %0.3f fabric cycles a beat",
             beat_rate, burst_rate, real'(cycles) / beats);
    if (beat_rate < DRAIN_FLOOR)
      fail($sformatf("drain: %0.4f W beats a fabric cycle, below the floor of %0.3f", beat_rate, DRAIN_FLOOR));
    figure("drain_beats_per_kcycle", 1000.0 * beat_rate);
    figure("drain_bursts_per_kcycle", 1000.0 * burst_rate);
    figure("drain_cycles_per_kbeat", 1000.0 * cycles / beats);
  endtask

  // --------------------------------------------------------------------------
  // Pool fields of the done word
  // --------------------------------------------------------------------------
  // Each test below works out its passes' chunk counts by hand, checks the
  // done word's overflow, pool used up and chunks taken against them and
  // prints the three. Each may follow another test in the same run, so it
  // takes free tags and sets its watchdog from the current cycle.

  function automatic int free_tag();
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == TAG_FREE)
        return t;
    end
    fail("bench: no free tag");
    return -1;
  endfunction

  function automatic void directed_l2(int ready_percent, int delay);
    aw_ready_percent = ready_percent;
    w_ready_percent  = ready_percent;
    b_delay_max      = delay;
    aw_hold          = 1'b0;
    w_hold           = 1'b0;
    gap_percent      = 0;
  endfunction

  // The count taken is given whole and compared modulo 4,096. The model must
  // agree with the hand count too, since the check of every pass relies on it.
  function automatic void expect_done(string test, int tag, bit overflow, bit used_up, int taken);
    logic [63:0] word;
    int          pass;

    if (tag < 0 || !pass_of_tag.exists(tag) || !tag_done_seen[tag]) begin
      fail($sformatf("%s: no done word for tag %0d", test, tag));
      return;
    end
    word = tag_done_word[tag];
    pass = pass_of_tag[tag];
    $display("INFO: %s: pass %0d, pool of %0d, %0d chunks needed, done word %h: overflow %b, pool used up %b, chunks taken %0d",
             test, pass, tag_pool_chunks[tag], model.expected_chunks(pass), word, word[16], word[18], word[30:19]);
    if (word[16] !== overflow || word[18] !== used_up || word[30:19] !== 12'(taken))
      fail($sformatf("%s: pass %0d done word %h has overflow %b, pool used up %b, chunks taken %0d, expected %b, %b and %0d",
                     test, pass, word, word[16], word[18], word[30:19], overflow, used_up, taken % 4096));
    if (model.expected_overflow(pass) != overflow || model.expected_pool_used_up(pass) != used_up ||
        model.expected_chunks_taken(pass) != taken)
      fail($sformatf("bench: %s: pass %0d, the model expects overflow %b, pool used up %b and %0d chunks taken, the test %b, %b and %0d",
                     test, pass, model.expected_overflow(pass), model.expected_pool_used_up(pass),
                     model.expected_chunks_taken(pass), overflow, used_up, taken));
  endfunction

  // Every edge fails at every sample, so each bin gives a segment whose
  // rows are all empty and that the drainer drops
  function automatic packet_t blank_primitive(int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{0, 0, 0};
    b = '{0, 0, 0};
    c = '{-1, -1, -1};
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // One-word records, 64 in bin (0,0) and one in each other bin of columns
  // 0 to 3 and rows 0 and 1, so 2 + 7 = 9 chunks
  function automatic void nine_chunks();
    send(full_primitive(0, 0, 3, 1));
    for (int i = 0; i < 63; i++)
      send(full_primitive(0, 0, 0, 0));
  endfunction

  // --------------------------------------------------------------------------
  // pool_exact
  // --------------------------------------------------------------------------

  // Nine chunks from pools of 9 and 10, back to back, with slow responses so
  // that the second pass is queued behind the first one's done word
  task automatic test_pool_exact();
    logic [3:0] offsets [32];
    int         exact;
    int         spare;

    cycle_limit = core_cycle + 8000;
    directed_l2(80, 30);
    centred_pattern(offsets);
    exact = free_tag();
    configure(exact, 32, 16, offsets, 9, 1'b0);
    start_pass();
    nine_chunks();
    end_pass();
    spare = free_tag();
    stage(spare, 10, 1'b0);
    start_pass();
    nine_chunks();
    end_pass();
    wait_passes(7000);
    expect_done("pool_exact", exact, 1'b0, 1'b1, 9);
    expect_done("pool_exact", spare, 1'b0, 1'b0, 9);
  endtask

  // --------------------------------------------------------------------------
  // pool_empty
  // --------------------------------------------------------------------------

  // A pool of 0 chunks, first with records, all of them dropped, then with
  // a primitive whose range lies outside the 8 x 4 grid and gives no segment
  task automatic test_pool_empty();
    logic [3:0] offsets [32];
    int         dropped;
    int         unused;

    cycle_limit = core_cycle + 6000;
    directed_l2(90, 12);
    centred_pattern(offsets);
    dropped = free_tag();
    configure(dropped, 32, 16, offsets, 0, 1'b1);
    start_pass();
    send(full_primitive(0, 0, 7, 3));
    for (int i = 0; i < 6; i++)
      send(random_triangle(1, 32, 16));
    end_pass();
    unused = free_tag();
    configure(unused, 8, 4, offsets, 0, 1'b0);
    start_pass();
    send(full_primitive(8, 4, 31, 15));
    end_pass();
    wait_passes(5000);
    expect_done("pool_empty", dropped, 1'b1, 1'b1, 0);
    expect_done("pool_empty", unused, 1'b0, 1'b1, 0);
  endtask

  // --------------------------------------------------------------------------
  // pool_overflow
  // --------------------------------------------------------------------------

  // Bins (0,0) and (1,0) take 71 one-word records, two chunks each, and the
  // other six bins of columns 0 to 3 and rows 0 and 1 one each, so ten
  // chunks. A pool of 9 falls one short. A pool of 5 also meets records
  // with payload once it is used up.
  task automatic test_pool_overflow();
    logic [3:0] offsets [32];
    int         short_one;
    int         short_five;

    cycle_limit = core_cycle + 8000;
    directed_l2(80, 20);
    centred_pattern(offsets);
    short_one = free_tag();
    configure(short_one, 32, 16, offsets, 9, 1'b1);
    start_pass();
    send(full_primitive(0, 0, 3, 1));
    for (int i = 0; i < 70; i++)
      send(full_primitive(0, 0, 1, 0));
    end_pass();
    short_five = free_tag();
    stage(short_five, 5, 1'b1);
    start_pass();
    send(full_primitive(0, 0, 3, 1));
    for (int i = 0; i < 70; i++)
      send(full_primitive(0, 0, 1, 0));
    for (int i = 0; i < 8; i++)
      send(random_triangle(1 + i % 2, 32, 16));
    end_pass();
    wait_passes(7000);
    expect_done("pool_overflow", short_one, 1'b1, 1'b1, 9);
    expect_done("pool_overflow", short_five, 1'b1, 1'b1, 5);
  endtask

  // --------------------------------------------------------------------------
  // no_chunk
  // --------------------------------------------------------------------------

  // Segments whose rows are all empty, and a range outside the 16 x 8 grid,
  // in pools of 4,096 chunks and of one chunk
  task automatic test_no_chunk();
    logic [3:0] offsets [32];
    int         largest;
    int         single;

    cycle_limit = core_cycle + 6000;
    directed_l2(80, 30);
    centred_pattern(offsets);
    largest = free_tag();
    configure(largest, 16, 8, offsets, 4096, 1'b0);
    start_pass();
    send(blank_primitive(0, 0, 15, 7));
    send(full_primitive(16, 8, 31, 15));
    send(blank_primitive(2, 1, 9, 4));
    end_pass();
    single = free_tag();
    stage(single, 1, 1'b0);
    start_pass();
    send(blank_primitive(0, 0, 7, 3));
    send(full_primitive(0, 8, 15, 15));
    end_pass();
    wait_passes(5000);
    expect_done("no_chunk", largest, 1'b0, 1'b0, 0);
    expect_done("no_chunk", single, 1'b0, 1'b0, 0);
  endtask

  // --------------------------------------------------------------------------
  // pool_wrap
  // --------------------------------------------------------------------------

  // Every bin takes 49 raw records of nine words and one full record, which
  // is 442 words, seven chunks of 63 and one word more, so 4,096 chunks in
  // all. Raw records give the drainer its highest rate in words, and the L2
  // is ready in every cycle.
  localparam int WRAP_RAW_RECORDS = 49;

  function automatic void wrap_chunks();
    int tile;
    int bx;
    int by;
    for (int round = 0; round < WRAP_RAW_RECORDS; round++) begin
      for (int i = 0; i < 512; i++) begin
        tile = i % 8;
        bx   = tile % 4 + 4 * ((i / 8) % 8);
        by   = tile / 4 + 2 * ((i / 64) % 8);
        send(dense_primitive(bx, by, bx, by, bx, by, round));
      end
    end
    send(full_primitive(0, 0, 31, 15));
  endfunction

  // A pool of 4,095 falls one chunk short and sets every bit of the count.
  // A pool of 4,096 is used up exactly, and the count wraps to 0. The next
  // pass counts from 0 again.
  task automatic test_pool_wrap();
    logic [3:0] offsets [32];
    int         short_one;
    int         wrap;
    int         after;

    cycle_limit = core_cycle + 600000;
    directed_l2(100, 0);
    jitter_pattern(offsets);
    short_one = free_tag();
    configure(short_one, 32, 16, offsets, 4095, 1'b1);
    start_pass();
    wrap_chunks();
    end_pass();
    wrap = free_tag();
    stage(wrap, 4096, 1'b0);
    start_pass();
    wrap_chunks();
    end_pass();
    after = free_tag();
    stage(after, 4096, 1'b0);
    start_pass();
    send(full_primitive(0, 0, 3, 1));
    end_pass();
    wait_passes(560000);
    expect_done("pool_wrap", short_one, 1'b1, 1'b1, 4095);
    expect_done("pool_wrap", wrap, 1'b0, 1'b1, 4096);
    expect_done("pool_wrap", after, 1'b0, 1'b0, 8);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    core_cycles(20);
    foreach (pending_passes[i])
      fail($sformatf("pass %0d (tag %0d) ended but was never checked", pending_passes[i].pass, pending_passes[i].tag));
    if (in_pass)
      fail("bench: test left a pass open");
    foreach (figure_lines[i])
      $display("%s", figure_lines[i]);
    $display("INFO: %0d passes checked, %0d packets, %0d bursts, %0d core cycles, %0d edges checked after a reset",
             passes_checked, packets_accepted, bursts_accepted, core_cycle, reset_windows_checked);
    if (errors == 0 && passes_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d passes checked)", errors, passes_checked);
    $finish;
  endtask

  task automatic run_test(string name);
    case (name)
      "sustained":      test_sustained();
      "latency":        test_latency();
      "virus":          test_virus();
      "virus_raw":      test_virus_raw();
      "mixed":          test_mixed();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "end_after_full": test_end_after_full();
      "pool_change":    test_pool_change();
      "collision":      test_collision();
      "overflow":       test_overflow();
      "axi_error":      test_axi_error();
      "stalls":         test_stalls();
      "drain":          test_drain();
      "pool_exact":     test_pool_exact();
      "pool_empty":     test_pool_empty();
      "pool_overflow":  test_pool_overflow();
      "no_chunk":       test_no_chunk();
      "pool_wrap":      test_pool_wrap();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic bit can_follow(string name);
    case (name)
      "drain", "pool_exact", "pool_empty", "pool_overflow", "no_chunk", "pool_wrap":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // +test takes one name or several joined by commas, run in turn. Only
  // drain and the pool tests can follow another test, because the others
  // take fixed tags and cycle limits.
  initial begin
    int unsigned seed;
    string       tests [$];
    int          from;

    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    seed_all(seed);
    clear_tags();
    memory = new();
    model  = new();
    scan_mode = (tests[0] == "collision");
    $display("INFO: test %s, seed %0d, core period %0.4f ns, scan_mode %b", test_name, seed, core_period_ns, scan_mode);

    core_cycles(12);
    #(0.13);
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;

    foreach (tests[i]) begin
      if (i > 0 && !can_follow(tests[i]))
        fail($sformatf("test %s cannot follow another test", tests[i]));
      else
        run_test(tests[i]);
    end

    finish_run();
  end

endmodule
