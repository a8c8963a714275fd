// ============================================================================
// bin_tb_delivery.sv    Primitives of one bin row reaching their tiles
// ============================================================================

module bin_tb_delivery;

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
  int           bins_of_tag [int][$];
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

  function automatic void stage(int tag, int pool_chunks);
    define_tag(tag, pool_chunks, 1'b0);
    send(model.make_pool(tag_pool_base[tag], pool_chunks));
    send(model.make_table(tag_table_base[tag]));
  endfunction

  // Every row of every bin full, a one-word record in each bin of the range
  function automatic void send_full(int tag, int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{256, 0, -256};
    b = '{0, 256, -256};
    c = '{64 * 256, 64 * 256, 2048 * 256};
    send(model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c));
    for (int y = y0; y <= y1; y++)
      for (int x = x0; x <= x1; x++)
        bins_of_tag[tag].push_back(32 * y + x);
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

  // Each bin that the test sent a primitive to must have its table entry
  // set, and no other bin of the table. The model then checks the lists.
  function automatic void check_pass(string name, int tag);
    logic [63:0] word;
    logic [63:0] expected;
    logic [63:0] table_word;
    logic [31:0] entry;
    longint      address;
    int          pass;
    int          bin;
    int          sent_bins [$];
    int          entries;
    int          missing;
    int          mismatches;

    if (!pass_of_tag.exists(tag) || !tag_done_seen[tag]) begin
      fail($sformatf("%s: no done word for tag %0d", name, tag));
      return;
    end
    pass = pass_of_tag[tag];
    word = tag_done_word[tag];
    sent_bins = bins_of_tag[tag];

    if (model.expected_record_words(pass) != sent_bins.size())
      fail($sformatf("bench: %s: the model expects %0d list words, the test %0d", name,
                     model.expected_record_words(pass), sent_bins.size()));

    expected = model.expected_done_word(pass, 1'b0, 1'b0);
    $display("INFO: %s: pass %0d, %0d bins, done word %h, chunks taken %0d", name, pass,
             sent_bins.size(), word, word[30:19]);
    if (word !== expected)
      fail($sformatf("%s: done word %h, expected %h", name, word, expected));

    missing = 0;
    foreach (sent_bins[i]) begin
      bin        = sent_bins[i];
      address    = tag_table_base[tag] + 8 * (longint'(bin) / 2);
      table_word = memory.read_word(address);
      entry      = (bin % 2 == 1) ? table_word[63:32] : table_word[31:0];
      if (!memory.written(address) || entry === 32'd0) begin
        fail($sformatf("%s: record missing for bin (%0d,%0d) of tile %0d, table entry %h", name,
                       bin % 32, bin / 32, model.owner(bin % 32, bin / 32), entry));
        missing++;
      end
    end

    entries = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_word = memory.read_word(tag_table_base[tag] + 8 * i);
      entries += int'(table_word[31:0] != 32'd0) + int'(table_word[63:32] != 32'd0);
    end
    $display("INFO: %s: %0d table entries set, %0d list words written, %0d records missing",
             name, entries, tag_pool_writes[tag], missing);
    if (tag_table_bursts[tag] != 128)
      fail($sformatf("%s: %0d table bursts, expected 128", name, tag_table_bursts[tag]));
    if (entries != sent_bins.size())
      fail($sformatf("%s: %0d table entries set, expected %0d", name, entries, sent_bins.size()));
    if (tag_pool_writes[tag] != longint'(sent_bins.size()))
      fail($sformatf("%s: %0d list words written, expected %0d", name, tag_pool_writes[tag], sent_bins.size()));

    mismatches = model.check_pass(pass, memory, 1'b0);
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
    $display("INFO: primitives of one bin row, core period %0.4f ns", core_period_ns);

    repeat (12) @(posedge core_clk);
    #(0.13);
    axi_rst_n  = 1'b1;
    core_rst_n = 1'b1;

    // Single bins in the columns of every tile, on odd and even rows. Rows
    // 14 and 15 take columns 4 to 7 so that first x carries more than its
    // low two bits.
    stage(0, 64);
    send(model.make_start());
    for (int x = 0; x < 4; x++) begin
      send_full(0, x, 1, x, 1);
      send_full(0, x, 2, x, 2);
    end
    for (int x = 4; x < 8; x++) begin
      send_full(0, x, 15, x, 15);
      send_full(0, x, 14, x, 14);
    end
    send(model.make_end());

    // Ranges of one row across several columns
    stage(1, 64);
    send(model.make_start());
    send_full(1, 1, 3, 6, 3);
    send_full(1, 9, 5, 10, 5);
    send_full(1, 0, 6, 7, 6);
    send_full(1, 27, 11, 31, 11);
    send(model.make_end());

    tags = '{0, 1};
    wait_done(tags, 15000);

    check_pass("single_bins", 0);
    check_pass("row_ranges", 1);

    $display("INFO: %0d passes checked, %0d packets, %0d bursts, %0d core cycles",
             passes_checked, packets_accepted, bursts_accepted, core_cycle);
    if (errors == 0 && passes_checked == 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d passes checked)", errors, passes_checked);
    $finish;
  end

endmodule
