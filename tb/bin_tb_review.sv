// ============================================================================
// bin_tb_review.sv    Blank segments in passes with an empty pool
// ============================================================================

module bin_tb_review;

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

  // The top-level bench takes the same check through its bind
  bin_done_lanes u_done_lanes (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready)
  );

  // ==========================================================================
  // Packet sender
  // ==========================================================================

  bin_ref_model model;
  packet_t      send_queue [$];
  longint       core_cycle       = 0;
  longint       cycle_limit      = 20000;
  longint       packets_accepted = 0;
  bit           in_pass          = 1'b0;
  int           staged_tag       = -1;
  int           current_tag      = -1;
  int           pass_of_tag [int];
  int           passes_checked   = 0;
  int           next_id          = 1;

  function automatic void send(packet_t p);
    send_queue.push_back(p);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    if (prim_valid && prim_ready === 1'b1) begin
      void'(send_queue.pop_front());
      take_packet(prim_data);
      packets_accepted++;
    end

    if (prim_valid && prim_ready !== 1'b1) begin
      // Hold the offered packet
    end else if (send_queue.size() > 0) begin
      prim_valid <= 1'b1;
      prim_data  <= send_queue[0];
    end else begin
      prim_valid <= 1'b0;
    end
  end

  // Pool and table always come as a pair of one tag
  function automatic void take_packet(packet_t p);
    case (int'(p[3:0]))
      TYPE_POOL: staged_tag = tag_of_pool(longint'(p[34:4]) << 9);
      TYPE_START: begin
        if (!in_pass) begin
          in_pass     = 1'b1;
          current_tag = staged_tag;
          tag_state[current_tag] = TAG_RUNNING;
          tag_order[current_tag] = start_counter++;
        end
      end
      TYPE_END: begin
        if (in_pass) begin
          in_pass = 1'b0;
          pass_of_tag[current_tag] = model.passes_ended();
          tag_state[current_tag]   = TAG_ENDED;
        end
      end
      default: begin
      end
    endcase
    model.packet(p);
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle == cycle_limit) begin
      fail($sformatf("watchdog: still running after %0d core cycles", cycle_limit));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  function automatic void stage(int tag, int pool_chunks, bit allow_drops);
    define_tag(tag, pool_chunks, allow_drops);
    send(model.make_pool(tag_pool_base[tag], pool_chunks));
    send(model.make_table(tag_table_base[tag]));
  endfunction

  // Every edge fails at every sample
  function automatic packet_t blank_primitive(int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{0, 0, 0};
    b = '{0, 0, 0};
    c = '{-1, -1, -1};
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // Every row full, a one-word record
  function automatic packet_t full_primitive(int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{256, 0, -256};
    b = '{0, 256, -256};
    c = '{64 * 256, 64 * 256, 2048 * 256};
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // Columns 0 to 15 of every row, one run a row, a ten-word record
  function automatic packet_t half_primitive(int bx, int by);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{-256, 0, 0};
    b = '{0, 0, 0};
    c = '{(32 * bx + 16) * 256, 1, 1};
    return model.make_primitive(next_id++, bx, by, bx, by, a, b, c);
  endfunction

  task automatic wait_done(int tags[$], int limit);
    int waited;
    bit open;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      open = 1'b0;
      foreach (tags[i])
        open |= !tag_done_seen[tags[i]];
    end while (open && waited < limit);
    if (open)
      fail($sformatf("no done word for every pass after %0d core cycles", limit));
    repeat (20) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The done word's pool fields and the list and table writes of one pass.
  // A table entry is 0 for a bin with no record, and the model's list check
  // covers the bins with records.
  function automatic void check_pass(string name, int tag, bit overflow, bit used_up, int taken,
                                     int records, longint pool_words);
    logic [63:0] word;
    logic [63:0] expected;
    int          pass;
    int          entries;
    int          unwritten;
    int          mismatches;
    logic [63:0] table_word;

    if (!pass_of_tag.exists(tag) || !tag_done_seen[tag]) begin
      fail($sformatf("%s: no done word for tag %0d", name, tag));
      return;
    end
    pass = pass_of_tag[tag];
    word = tag_done_word[tag];

    expected        = '0;
    expected[15:0]  = 16'(pass + 1);
    expected[16]    = overflow;
    expected[18]    = used_up;
    expected[30:19] = 12'(taken);
    $display("INFO: %s: pass %0d, pool of %0d, done word %h: overflow %b, pool used up %b, chunks taken %0d",
             name, pass, tag_pool_chunks[tag], word, word[16], word[18], word[30:19]);
    if (word !== expected)
      fail($sformatf("%s: done word %h has overflow %b, pool used up %b, chunks taken %0d, expected %h (%b, %b, %0d)",
                     name, word, word[16], word[18], word[30:19], expected, overflow, used_up, taken));
    if (model.expected_done_word(pass, model.expected_overflow(pass), 1'b0) !== expected)
      fail($sformatf("bench: %s: the model expects done word %h, the test %h", name,
                     model.expected_done_word(pass, model.expected_overflow(pass), 1'b0), expected));

    entries   = 0;
    unwritten = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (!memory.written(tag_table_base[tag] + 8 * i)) begin
        unwritten++;
        continue;
      end
      table_word = memory.read_word(tag_table_base[tag] + 8 * i);
      entries += int'(table_word[31:0] != 32'd0) + int'(table_word[63:32] != 32'd0);
    end
    $display("INFO: %s: %0d table bursts, %0d table words unwritten, %0d entries set, %0d list words written",
             name, tag_table_bursts[tag], unwritten, entries, tag_pool_writes[tag]);
    // Each table burst carries two words, four entries
    if (tag_table_bursts[tag] != 128 || unwritten != 0)
      fail($sformatf("%s: %0d table bursts and %0d words unwritten, expected 128 and 0",
                     name, tag_table_bursts[tag], unwritten));
    if (entries != records)
      fail($sformatf("%s: %0d table entries set, expected %0d", name, entries, records));
    if (tag_pool_writes[tag] != pool_words)
      fail($sformatf("%s: %0d list words written, expected %0d", name, tag_pool_writes[tag], pool_words));

    mismatches = model.check_pass(pass, memory, tag_allow_drops[tag]);
    if (mismatches != 0)
      fail($sformatf("%s: %0d list mismatches in L2", name, mismatches));
    passes_checked++;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int tags [$];

    clear_tags();
    memory = new();
    model  = new();
    $display("INFO: blank segments with an empty pool, core period %0.4f ns", core_period_ns);

    repeat (12) @(posedge core_clk);
    #(0.13);
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;

    // Pool of 0, blank segments only: every bin once, bin (0,0) twice more
    stage(0, 0, 1'b0);
    send(model.make_start());
    send(blank_primitive(0, 0, 31, 15));
    send(blank_primitive(0, 0, 0, 0));
    send(blank_primitive(0, 0, 1, 1));
    send(model.make_end());

    // Pool of 0, blank segments around a one-word and a ten-word record
    stage(1, 0, 1'b1);
    send(model.make_start());
    send(blank_primitive(0, 0, 3, 1));
    send(full_primitive(2, 0, 2, 0));
    send(blank_primitive(0, 0, 31, 15));
    send(half_primitive(5, 1));
    send(blank_primitive(4, 0, 7, 3));
    send(model.make_end());

    // Pool of 1 next: the overflow flag restarts, and the blank segments
    // leave the one chunk to the record
    stage(2, 1, 1'b0);
    send(model.make_start());
    send(blank_primitive(0, 0, 3, 1));
    send(full_primitive(2, 0, 2, 0));
    send(blank_primitive(0, 0, 31, 15));
    send(model.make_end());

    tags = '{0, 1, 2};
    wait_done(tags, 15000);

    check_pass("blank_only", 0, 1'b0, 1'b1, 0, 0, 0);
    check_pass("blank_and_records", 1, 1'b1, 1'b1, 0, 0, 0);
    check_pass("pool_of_one", 2, 1'b0, 1'b1, 1, 1, 1);

    $display("INFO: %0d passes checked, %0d packets, %0d bursts, %0d core cycles",
             passes_checked, packets_accepted, bursts_accepted, core_cycle);
    if (errors == 0 && passes_checked == 3)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d passes checked)", errors, passes_checked);
    $finish;
  end

endmodule
