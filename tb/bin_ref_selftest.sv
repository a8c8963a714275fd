// ============================================================================
// bin_ref_selftest.sv    Hand-worked checks of the reference model
// ============================================================================

module bin_ref_selftest;

  import bin_ref_pkg::*;

  bin_ref_model model;
  bin_l2_memory l2;
  bin_l2_memory dropped;
  int           checks;
  int           failures;

  // Edge sets
  longint       a [3];
  longint       b [3];
  longint       c [3];
  logic [3:0]   offsets [32];
  packet_t      prim;
  logic [63:0]  segment [$];
  logic [511:0] mask;

  // L2 layout of the hand-built images
  localparam longint unsigned POOL_ZERO  = 64'h0000_0001_0000_0000;
  localparam longint unsigned TABLE_ZERO = 64'h0000_0000_2000_0000;
  localparam longint unsigned POOL_ONE   = 64'h0000_0000_4000_0000;
  localparam longint unsigned TABLE_ONE  = 64'h0000_0000_3000_0000;

  // --------------------------------------------------------------------------
  // Comparison helpers
  // --------------------------------------------------------------------------

  function automatic void expect_word(string name, logic [63:0] found, logic [63:0] expected);
    checks++;
    if (found !== expected) begin
      failures++;
      $display("FAIL %s: %h, expected %h", name, found, expected);
    end
  endfunction

  function automatic void expect_value(string name, int found, int expected);
    checks++;
    if (found != expected) begin
      failures++;
      $display("FAIL %s: %0d, expected %0d", name, found, expected);
    end
  endfunction

  function automatic void expect_some(string name, int found);
    checks++;
    if (found == 0) begin
      failures++;
      $display("FAIL %s: no mismatch reported", name);
    end
  endfunction

  function automatic void expect_segment(string name, const ref logic [63:0] found[$],
                                         input logic [63:0] expected[$]);
    checks++;
    if (found.size() != expected.size()) begin
      failures++;
      $display("FAIL %s: %0d words, expected %0d", name, found.size(), expected.size());
      return;
    end
    foreach (expected[i]) begin
      if (found[i] !== expected[i]) begin
        failures++;
        $display("FAIL %s word %0d: %h, expected %h", name, i, found[i], expected[i]);
        return;
      end
    end
  endfunction

  function automatic void set_edge(int e, longint edge_a, longint edge_b, longint edge_c);
    a[e] = edge_a;
    b[e] = edge_b;
    c[e] = edge_c;
  endfunction

  // Edge value 4 at every sample
  function automatic void clear_edges();
    for (int e = 0; e < 3; e++)
      set_edge(e, 0, 0, 1);
  endfunction

  function automatic void write_table(bin_l2_memory memory, longint unsigned base);
    for (int i = 0; i < 256; i++)
      memory.write_word(base + 8 * i, 64'd0);
  endfunction

  // Writes a list word by word, links included, through the given chunks
  function automatic void write_list(bin_l2_memory memory, longint unsigned pool,
                                     int chunks[$], logic [63:0] words[$]);
    longint unsigned chunk_address;
    int              word;
    for (int i = 0; i < words.size(); i++) begin
      chunk_address = pool + 512 * longint'(chunks[i / 63]);
      word          = i % 63;
      memory.write_word(chunk_address + 8 * longint'(word), words[i]);
      if (word == 62 && i + 1 < words.size())
        memory.write_word(chunk_address + 8 * 63, {1'b1, 51'd0, 12'(chunks[i / 63 + 1])});
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  initial begin
    checks   = 0;
    failures = 0;
    model    = new();
    l2       = new();
    dropped  = new();

    // Packet fields
    expect_word("grid packet", model.make_grid(4, 2)[63:0], 64'h0000_0000_0000_0232);
    expect_word("pool packet", model.make_pool(64'h12_3456_7a00, 100)[63:0], 64'h0000_0320_91a2_b3d4);
    expect_word("table packet", model.make_table(64'h12_3456_7000)[63:0], 64'h0000_0000_1234_5675);
    expect_word("start packet", model.make_start()[63:0], 64'd6);
    expect_word("end packet", model.make_end()[63:0], 64'd7);

    set_edge(0, -1, 291, 0);
    set_edge(1, 2, 0, 0);
    set_edge(2, 8388607, 0, -8388608);
    prim = model.make_primitive('hbeef, 1, 2, 3, 4, a, b, c);
    expect_word("primitive header bits", 64'(prim[39:0]), 64'h10_641b_eef1);
    expect_word("primitive edge 0 A", 64'(prim[63:40]), 64'hff_ffff);
    expect_word("primitive edge 0 B", 64'(prim[87:64]), 64'h00_0123);
    expect_word("primitive edge 2 A", 64'(prim[207:184]), 64'h7f_ffff);
    expect_word("primitive edge 2 C", 64'(prim[255:232]), 64'h80_0000);

    foreach (offsets[k])
      offsets[k] = 4'h0;
    offsets[0]  = 4'h3;
    offsets[31] = 4'hc;
    prim = model.make_pattern(offsets);
    expect_word("pattern low bits", 64'(prim[7:0]), 64'h33);
    expect_word("pattern offset 31", 64'(prim[131:128]), 64'hc);

    // Owners
    expect_value("owner (0,0)", model.owner(0, 0), 0);
    expect_value("owner (5,0)", model.owner(5, 0), 1);
    expect_value("owner (2,1)", model.owner(2, 1), 6);
    expect_value("owner (31,15)", model.owner(31, 15), 7);
    expect_value("owner (6,2)", model.owner(6, 2), 2);

    // Row kinds and items
    expect_value("kind empty", int'(model.row_kind(32'h0000_0000)), 0);
    expect_value("kind full", int'(model.row_kind(32'hffff_ffff)), 1);
    expect_value("kind three runs", int'(model.row_kind(32'h8000_0f03)), 2);
    expect_value("kind four runs", int'(model.row_kind(32'h8000_0f13)), 3);
    expect_word("item three runs", 64'(model.row_item(32'h8000_0f03)), 64'hfff5_a020);
    expect_word("item four runs", 64'(model.row_item(32'h8000_0f13)), 64'h8000_0f13);
    expect_word("item columns 0 to 30", 64'(model.row_item(32'h7fff_ffff)), 64'h4000_03c0);
    expect_word("item columns 1 to 31", 64'(model.row_item(32'hffff_fffe)), 64'h4000_03e1);
    expect_word("item full", 64'(model.row_item(32'hffff_ffff)), 64'h0);

    // Vertical edge through sample centres at x = 10.5, left edge keeps column 10
    clear_edges();
    set_edge(0, 256, 0, -2688);
    prim = model.make_primitive('h0011, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("left edge on samples", segment, '{64'h0000_0000_0000_0011,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h0000_0000_aaaa_aaaa});
    mask = model.bin_mask(prim, 0, 0);
    expect_word("left edge column 10", 64'(mask[32*7 + 10]), 64'd1);
    expect_word("left edge column 9", 64'(mask[32*7 + 9]), 64'd0);

    // The same line as a right edge drops column 10
    set_edge(0, -256, 0, 2688);
    prim = model.make_primitive('h0012, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("right edge on samples", segment, '{64'h0000_0000_0000_0012,
                   64'h4000_0120_4000_0120, 64'h4000_0120_4000_0120, 64'h4000_0120_4000_0120,
                   64'h4000_0120_4000_0120, 64'h4000_0120_4000_0120, 64'h4000_0120_4000_0120,
                   64'h4000_0120_4000_0120, 64'h4000_0120_4000_0120, 64'h0000_0000_aaaa_aaaa});

    // Edge at x = 42.5 seen from bins 1 and 0
    set_edge(0, 256, 0, -10880);
    prim = model.make_primitive('h0013, 0, 0, 1, 0, a, b, c);
    model.expected_segment(prim, 1, 0, segment);
    expect_segment("left edge in bin (1,0)", segment, '{64'h0000_0000_0001_0013,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03ea, 64'h0000_0000_aaaa_aaaa});
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("empty bin (0,0)", segment, '{64'h0000_0000_0000_0013, 64'h0});

    // Horizontal edge at y = 5.5, top edge keeps row 5
    clear_edges();
    set_edge(1, 0, 256, -1408);
    prim = model.make_primitive('h0021, 0, 0, 0, 1, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("top edge on samples", segment, '{64'h0000_0000_0000_0021, 64'h0000_0000_5555_5400});
    model.expected_segment(prim, 0, 1, segment);
    expect_segment("top edge, bin (0,1)", segment, '{64'h0000_0000_0020_0021, 64'h0000_0000_5555_5555});

    set_edge(1, 0, -256, 1408);
    prim = model.make_primitive('h0022, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("bottom edge on samples", segment, '{64'h0000_0000_0000_0022, 64'h0000_0000_0000_0155});

    // One-sample triangle around sample (3,2)
    set_edge(0, 256, 0, -832);
    set_edge(1, 0, 256, -576);
    set_edge(2, -256, -256, 1664);
    prim = model.make_primitive('h0031, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("one sample", segment, '{64'h0000_0000_0000_0031, 64'h0000_0000_4000_0063,
                   64'h0000_0000_0000_0020});
    mask = model.bin_mask(prim, 0, 0);
    expect_word("one sample mask", 64'(mask == (512'd1 << 67)), 64'd1);

    // Full and degenerate bins
    clear_edges();
    prim = model.make_primitive('h0041, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("full bin", segment, '{64'h0000_0000_0000_0041, 64'h0000_0000_5555_5555});
    set_edge(2, 0, 0, 0);
    prim = model.make_primitive('h0042, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("zero edge", segment, '{64'h0000_0000_0000_0042, 64'h0});

    // Offset 0 at (0,0) and offset (3,3) at (1,1) of each 8 x 4 block
    foreach (offsets[k])
      offsets[k] = 4'b1010;
    offsets[0] = 4'b0000;
    offsets[9] = 4'b1111;
    model.packet(model.make_pattern(offsets));
    clear_edges();
    set_edge(0, 256, 0, -2496);
    set_edge(1, 0, 256, -448);
    prim = model.make_primitive('h0051, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("pattern offsets", segment, '{64'h0000_0000_0000_0051,
                   64'h4000_03ea_f398_c529, 64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03e9,
                   64'h4000_03ea_4000_03ea, 64'h4000_03ea_4000_03e9, 64'h4000_03ea_4000_03ea,
                   64'h4000_03ea_4000_03e9, 64'h0000_0000_4000_03ea, 64'h0000_0000_aaaa_aaa8});

    // Alternating y offsets across a horizontal edge make a raw row
    foreach (offsets[k])
      offsets[k] = (k % 2 == 1) ? 4'b1100 : 4'b0000;
    model.packet(model.make_pattern(offsets));
    clear_edges();
    set_edge(0, 0, 256, -128);
    set_edge(1, 0, -256, 256);
    prim = model.make_primitive('h0061, 0, 0, 0, 0, a, b, c);
    model.expected_segment(prim, 0, 0, segment);
    expect_segment("raw row", segment, '{64'h0000_0000_0000_0061, 64'h0000_0000_aaaa_aaaa,
                   64'h0000_0000_0000_0003});
    mask = model.bin_mask(prim, 0, 0);
    expect_word("raw row mask", 64'(mask == 512'haaaa_aaaa), 64'd1);

    // ------------------------------------------------------------------------
    // Pass 0: discards, staging and clamping
    // ------------------------------------------------------------------------

    model.reset(1'b1);
    clear_edges();
    model.packet(model.make_primitive('h0001, 0, 0, 31, 15, a, b, c));
    model.packet(model.make_end());
    expect_value("passes before any start", model.passes_ended(), 0);

    model.packet(model.make_grid(4, 2));
    model.packet(model.make_pool(POOL_ZERO, 16));
    model.packet(model.make_table(TABLE_ZERO));
    model.packet(model.make_start());
    model.packet(model.make_table(TABLE_ONE));
    model.packet(model.make_pool(POOL_ONE, 5000));
    model.packet(model.make_start());
    model.packet(model.make_primitive('h0021, 2, 1, 31, 15, a, b, c));
    model.packet(model.make_primitive('h0022, 5, 0, 31, 15, a, b, c));
    set_edge(2, 0, 0, 0);
    model.packet(model.make_primitive('h0023, 0, 0, 1, 0, a, b, c));
    // Types 0 and 9 are discarded
    model.packet(256'h0ff0_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_fff0);
    model.packet(256'h0ff0_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_fff9);
    model.packet(model.make_end());

    expect_value("passes after pass 0", model.passes_ended(), 1);
    expect_word("pass 0 table", model.table_address(0), TABLE_ZERO);
    expect_word("pass 0 done address", model.done_address(0), 64'h2000_0800);
    expect_value("pass 0 record words", model.expected_record_words(0), 2);
    expect_value("pass 0 chunks", model.expected_chunks(0), 2);
    expect_value("pass 0 pool used up", int'(model.expected_pool_used_up(0)), 0);
    expect_value("pass 0 chunks taken", model.expected_chunks_taken(0), 2);
    expect_word("pass 0 done word", model.expected_done_word(0, 1'b0, 1'b0), 64'h10_0001);

    // Bin (3,1) took chunk 0 and bin (2,1) chunk 1
    write_table(l2, TABLE_ZERO);
    l2.write_word(TABLE_ZERO + 136, 64'h8000_0002_8008_0082);
    l2.write_word(POOL_ZERO, 64'h5555_5555_0023_0021);
    l2.write_word(POOL_ZERO + 512, 64'h5555_5555_0022_0021);
    expect_value("pass 0 lists", model.check_pass(0, l2, 1'b0), 0);

    $display("Planted faults follow, each must report a mismatch");
    l2.write_word(TABLE_ZERO + 136, 64'h8000_0002_8088_0082);
    expect_some("pass 0 head outside the pool", model.check_pass(0, l2, 1'b0));
    l2.write_word(TABLE_ZERO + 136, 64'h8000_0002_8008_0082);
    l2.write_word(POOL_ZERO + 512, 64'h5555_5555_0022_0022);
    expect_some("pass 0 wrong ID", model.check_pass(0, l2, 1'b0));
    l2.write_word(POOL_ZERO + 512, 64'h5555_5555_0022_0021);

    // ------------------------------------------------------------------------
    // Pass 1: a list across a chunk boundary
    // ------------------------------------------------------------------------

    model.packet(model.make_start());
    set_edge(0, 256, 0, -832);
    set_edge(1, 0, 256, -576);
    set_edge(2, -256, -256, 1664);
    for (int id = 0; id < 32; id++)
      model.packet(model.make_primitive(id, 0, 0, 0, 0, a, b, c));
    clear_edges();
    model.packet(model.make_primitive('h0064, 1, 0, 1, 0, a, b, c));
    model.packet(model.make_end());

    expect_value("passes after pass 1", model.passes_ended(), 2);
    expect_word("pass 1 table", model.table_address(1), TABLE_ONE);
    expect_value("pass 1 record words", model.expected_record_words(1), 65);
    expect_value("pass 1 chunks", model.expected_chunks(1), 3);
    expect_value("pass 1 fits", int'(model.expected_overflow(1)), 0);
    expect_value("pass 1 chunks taken", model.expected_chunks_taken(1), 3);
    expect_word("pass 1 done word", model.expected_done_word(1, 1'b1, 1'b0), 64'h19_0002);

    // Bin (1,0) took chunk 0, bin (0,0) chunks 1 and 2
    l2.clear();
    write_table(l2, TABLE_ONE);
    l2.write_word(TABLE_ONE, 64'h8000_0002_8008_0102);
    l2.write_word(POOL_ONE, 64'h5555_5555_0001_0064);
    for (int i = 0; i < 31; i++) begin
      l2.write_word(POOL_ONE + 512 + 16 * i, {32'h20, 32'(i)});
      l2.write_word(POOL_ONE + 512 + 16 * i + 8, 64'h4000_0063);
    end
    l2.write_word(POOL_ONE + 512 + 8 * 62, 64'h0000_0020_0000_001f);
    l2.write_word(POOL_ONE + 512 + 8 * 63, 64'h8000_0000_0000_0002);
    l2.write_word(POOL_ONE + 1024, 64'h0000_0000_4000_0063);
    expect_value("pass 1 lists", model.check_pass(1, l2, 1'b0), 0);
    expect_value("pass 1 lists, drops allowed", model.check_pass(1, l2, 1'b1), 0);

    l2.write_word(POOL_ONE + 512 + 8 * 63, 64'hc000_0000_0000_0002);
    expect_some("pass 1 link with a stray bit", model.check_pass(1, l2, 1'b0));
    l2.write_word(POOL_ONE + 512 + 8 * 63, 64'h8000_0000_0000_0002);

    l2.write_word(TABLE_ONE, 64'h8000_0002_8008_0104);
    expect_some("pass 1 tail word past the list", model.check_pass(1, l2, 1'b0));
    l2.write_word(TABLE_ONE, 64'h8000_0002_8008_0102);

    l2.write_word(TABLE_ONE + 8, 64'h0000_0000_8000_0002);
    expect_some("pass 1 entry for an empty bin", model.check_pass(1, l2, 1'b1));
    l2.write_word(TABLE_ONE + 8, 64'h0);

    l2.write_word(TABLE_ONE, 64'h8008_0102_8008_0102);
    expect_some("pass 1 chunk in two lists", model.check_pass(1, l2, 1'b1));
    l2.write_word(TABLE_ONE, 64'h8000_0002_8008_0102);

    l2.write_word(POOL_ONE + 512 + 16 * 5 + 8, 64'h4000_0064);
    expect_some("pass 1 wrong payload", model.check_pass(1, l2, 1'b0));
    l2.write_word(POOL_ONE + 512 + 16 * 5 + 8, 64'h4000_0063);
    expect_value("pass 1 lists restored", model.check_pass(1, l2, 1'b0), 0);

    // Record 5 of bin (0,0) dropped, then records 5 and 6 swapped
    begin
      logic [63:0] words [$];
      int          chunks [$];

      write_table(dropped, TABLE_ONE);
      dropped.write_word(TABLE_ONE, 64'h8000_0002_8008_00fc);
      dropped.write_word(POOL_ONE, 64'h5555_5555_0001_0064);
      for (int id = 0; id < 32; id++) begin
        if (id != 5) begin
          words.push_back({32'h20, 32'(id)});
          words.push_back(64'h4000_0063);
        end
      end
      chunks = '{1};
      write_list(dropped, POOL_ONE, chunks, words);
      expect_value("pass 1 with a drop, drops allowed", model.check_pass(1, dropped, 1'b1), 0);
      expect_some("pass 1 with a drop", model.check_pass(1, dropped, 1'b0));

      words.delete();
      for (int id = 0; id < 32; id++) begin
        words.push_back({32'h20, 32'((id == 5) ? 6 : (id == 6) ? 5 : id)});
        words.push_back(64'h4000_0063);
      end
      chunks = '{1, 2};
      dropped.write_word(TABLE_ONE, 64'h8000_0002_8008_0102);
      write_list(dropped, POOL_ONE, chunks, words);
      expect_some("pass 1 out of order, drops allowed", model.check_pass(1, dropped, 1'b1));
    end

    // ------------------------------------------------------------------------
    // Resets and the pass count
    // ------------------------------------------------------------------------

    model.reset(1'b0);
    model.packet(model.make_start());
    model.packet(model.make_end());
    expect_word("pass 2 table after core reset", model.table_address(2), 64'd0);
    expect_word("pass 2 done word", model.expected_done_word(2, 1'b0, 1'b1), 64'h2_0003);
    l2.clear();
    write_table(l2, 8);
    expect_some("pass 2 with the first table word missing", model.check_pass(2, l2, 1'b0));
    write_table(l2, 0);
    expect_value("pass 2 empty table", model.check_pass(2, l2, 1'b0), 0);

    model.packet(model.make_start());
    model.packet(model.make_primitive('h0071, 0, 0, 31, 15, a, b, c));
    model.reset(1'b0);
    model.packet(model.make_end());
    expect_value("pass cut by a reset", model.passes_ended(), 3);

    model.reset(1'b1);
    model.packet(model.make_pool(POOL_ONE, 2));
    model.packet(model.make_start());
    model.packet(model.make_primitive('h0081, 0, 0, 31, 15, a, b, c));
    model.packet(model.make_end());
    expect_word("pass 3 done word", model.expected_done_word(3, 1'b1, 1'b0), 64'h15_0001);
    expect_value("pass 3 full screen words", model.expected_record_words(3), 512);
    expect_value("pass 3 full screen chunks", model.expected_chunks(3), 512);
    expect_value("pass 3 overflows", int'(model.expected_overflow(3)), 1);
    expect_value("pass 3 pool used up", int'(model.expected_pool_used_up(3)), 1);
    expect_value("pass 3 chunks taken", model.expected_chunks_taken(3), 2);

    // ------------------------------------------------------------------------
    // Pools used up
    // ------------------------------------------------------------------------

    model.packet(model.make_pool(POOL_ONE, 0));
    model.packet(model.make_start());
    model.packet(model.make_end());
    expect_value("pass 4 empty pool, no record, no overflow", int'(model.expected_overflow(4)), 0);
    expect_word("pass 4 done word", model.expected_done_word(4, 1'b0, 1'b0), 64'h4_0002);

    model.packet(model.make_pool(POOL_ONE, 512));
    model.packet(model.make_start());
    model.packet(model.make_primitive('h0091, 0, 0, 31, 15, a, b, c));
    model.packet(model.make_end());
    expect_value("pass 5 exact fit", int'(model.expected_overflow(5)), 0);
    expect_word("pass 5 done word", model.expected_done_word(5, 1'b0, 1'b0), 64'h1004_0003);

    model.packet(model.make_pool(POOL_ONE, 100));
    model.packet(model.make_start());
    model.packet(model.make_primitive('h00a1, 0, 0, 31, 15, a, b, c));
    model.packet(model.make_end());
    expect_value("pass 6 overflows", int'(model.expected_overflow(6)), 1);
    expect_value("pass 6 chunks taken", model.expected_chunks_taken(6), 100);
    expect_word("pass 6 done word", model.expected_done_word(6, 1'b1, 1'b0), 64'h325_0004);

    if (failures == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

endmodule
