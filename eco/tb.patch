# ============================================================================
# tb.patch    Release 1.2 done-word fields in the model and bench
# ============================================================================
--- a/tb/bin_ref_pkg.sv
+++ b/tb/bin_ref_pkg.sv
@@ -255,6 +255,8 @@
       word[15:0]  = 16'(ended[pass].pass_count);
       word[16]    = overflow;
       word[17]    = error;
+      word[18]    = expected_pool_used_up(pass);
+      word[30:19] = 12'(expected_chunks_taken(pass));
       return word;
     endfunction
 
@@ -270,6 +272,18 @@
       return ended[pass].chunks() > ended[pass].pool_size;
     endfunction
 
+    // A pass that needs more chunks than its pool holds has taken them all
+    function bit expected_pool_used_up(int pass);
+      return ended[pass].chunks() >= ended[pass].pool_size;
+    endfunction
+
+    // The whole count, of which the done word keeps 12 bits
+    function int expected_chunks_taken(int pass);
+      if (ended[pass].chunks() > ended[pass].pool_size)
+        return ended[pass].pool_size;
+      return ended[pass].chunks();
+    endfunction
+
     // ------------------------------------------------------------------------
     // Coverage
     // ------------------------------------------------------------------------
--- a/tb/bin_ref_selftest.sv
+++ b/tb/bin_ref_selftest.sv
@@ -286,7 +286,9 @@
     expect_word("pass 0 done address", model.done_address(0), 64'h2000_0800);
     expect_value("pass 0 record words", model.expected_record_words(0), 2);
     expect_value("pass 0 chunks", model.expected_chunks(0), 2);
-    expect_word("pass 0 done word", model.expected_done_word(0, 1'b0, 1'b0), 64'h1);
+    expect_value("pass 0 pool used up", int'(model.expected_pool_used_up(0)), 0);
+    expect_value("pass 0 chunks taken", model.expected_chunks_taken(0), 2);
+    expect_word("pass 0 done word", model.expected_done_word(0, 1'b0, 1'b0), 64'h10_0001);
 
     // Bin (3,1) took chunk 0 and bin (2,1) chunk 1
     write_table(l2, TABLE_ZERO);
@@ -322,7 +324,8 @@
     expect_value("pass 1 record words", model.expected_record_words(1), 65);
     expect_value("pass 1 chunks", model.expected_chunks(1), 3);
     expect_value("pass 1 fits", int'(model.expected_overflow(1)), 0);
-    expect_word("pass 1 done word", model.expected_done_word(1, 1'b1, 1'b0), 64'h1_0002);
+    expect_value("pass 1 chunks taken", model.expected_chunks_taken(1), 3);
+    expect_word("pass 1 done word", model.expected_done_word(1, 1'b1, 1'b0), 64'h19_0002);
 
     // Bin (1,0) took chunk 0, bin (0,0) chunks 1 and 2
     l2.clear();
@@ -416,10 +419,37 @@
     model.packet(model.make_start());
     model.packet(model.make_primitive('h0081, 0, 0, 31, 15, a, b, c));
     model.packet(model.make_end());
-    expect_word("pass 3 done word", model.expected_done_word(3, 1'b0, 1'b0), 64'h1);
+    expect_word("pass 3 done word", model.expected_done_word(3, 1'b1, 1'b0), 64'h15_0001);
     expect_value("pass 3 full screen words", model.expected_record_words(3), 512);
     expect_value("pass 3 full screen chunks", model.expected_chunks(3), 512);
     expect_value("pass 3 overflows", int'(model.expected_overflow(3)), 1);
+    expect_value("pass 3 pool used up", int'(model.expected_pool_used_up(3)), 1);
+    expect_value("pass 3 chunks taken", model.expected_chunks_taken(3), 2);
+
+    // ------------------------------------------------------------------------
+    // Pools used up
+    // ------------------------------------------------------------------------
+
+    model.packet(model.make_pool(POOL_ONE, 0));
+    model.packet(model.make_start());
+    model.packet(model.make_end());
+    expect_value("pass 4 empty pool, no record, no overflow", int'(model.expected_overflow(4)), 0);
+    expect_word("pass 4 done word", model.expected_done_word(4, 1'b0, 1'b0), 64'h4_0002);
+
+    model.packet(model.make_pool(POOL_ONE, 512));
+    model.packet(model.make_start());
+    model.packet(model.make_primitive('h0091, 0, 0, 31, 15, a, b, c));
+    model.packet(model.make_end());
+    expect_value("pass 5 exact fit", int'(model.expected_overflow(5)), 0);
+    expect_word("pass 5 done word", model.expected_done_word(5, 1'b0, 1'b0), 64'h1004_0003);
+
+    model.packet(model.make_pool(POOL_ONE, 100));
+    model.packet(model.make_start());
+    model.packet(model.make_primitive('h00a1, 0, 0, 31, 15, a, b, c));
+    model.packet(model.make_end());
+    expect_value("pass 6 overflows", int'(model.expected_overflow(6)), 1);
+    expect_value("pass 6 chunks taken", model.expected_chunks_taken(6), 100);
+    expect_word("pass 6 done word", model.expected_done_word(6, 1'b1, 1'b0), 64'h325_0004);
 
     if (failures == 0) begin
       $display("%0d checks", checks);
--- a/tb/bin_tb.sv
+++ b/tb/bin_tb.sv
@@ -144,6 +144,7 @@
 
   ended_pass_t  pending_passes [$];
   int           pass_skipped_words [int];
+  int           pass_of_tag [int];
   int           passes_checked   = 0;
   bit           in_pass          = 1'b0;
   int           current_tag      = -1;
@@ -251,6 +252,7 @@
         fail("bench: the model did not end a pass at an end packet inside a pass");
       else if (current_tag >= 0) begin
         pending_passes.push_back('{pass: ended_before, tag: current_tag});
+        pass_of_tag[current_tag] = ended_before;
         tag_state[current_tag] = TAG_ENDED;
         if (model.done_address(ended_before) != tag_table_base[current_tag] + 2048)
           fail($sformatf("bench: model done address %h, tag %0d table at %h",
@@ -335,6 +337,7 @@
   function automatic void check_passes();
     ended_pass_t entry;
     logic [63:0] expected;
+    logic [63:0] found;
     bit          overflow;
     bit          error;
     int          mismatches;
@@ -347,19 +350,27 @@
       overflow = model.expected_overflow(entry.pass);
       error    = tag_error_response[entry.tag];
       expected = model.expected_done_word(entry.pass, overflow, error);
-      if (tag_done_undefined[entry.tag])
+      found    = tag_done_word[entry.tag];
+      if (tag_done_undefined[entry.tag]) begin
         $display("INFO %0.1f ns: pass %0d done word undefined after an error response", $realtime, entry.pass);
-      else if (tag_done_word[entry.tag] !== expected)
-        fail($sformatf("pass %0d: done word %h, expected %h (overflow %b, error %b)",
-                       entry.pass, tag_done_word[entry.tag], expected, overflow, error));
+      end else begin
+        // Pool fields of release 1.2, bits [30:18]
+        if (found[30:18] !== expected[30:18])
+          fail($sformatf("pass %0d: done word %h has pool used up %b and chunks taken %0d, expected %b and %0d (%0d chunks needed, pool of %0d)",
+                         entry.pass, found, found[18], found[30:19], expected[18], expected[30:19],
+                         model.expected_chunks(entry.pass), tag_pool_chunks[entry.tag]));
+        if ({found[63:31], found[17:0]} !== {expected[63:31], expected[17:0]})
+          fail($sformatf("pass %0d: done word %h, expected %h (overflow %b, error %b)",
+                         entry.pass, found, expected, overflow, error));
+      end
 
       mismatches = model.check_pass(entry.pass, memory, tag_allow_drops[entry.tag]);
       if (mismatches != 0)
         fail($sformatf("pass %0d: %0d list mismatches in L2", entry.pass, mismatches));
 
-      $display("INFO %0.1f ns: pass %0d checked, %0d record words, %0d chunks of %0d, %0d words undefined, done word %h",
+      $display("INFO %0.1f ns: pass %0d checked, %0d record words, %0d chunks of %0d, %0d words undefined, done word %h (pool used up %b, chunks taken %0d)",
                $realtime, entry.pass, model.expected_record_words(entry.pass), model.expected_chunks(entry.pass),
-               tag_pool_chunks[entry.tag], model.skipped_words, tag_done_word[entry.tag]);
+               tag_pool_chunks[entry.tag], model.skipped_words, found, found[18], found[30:19]);
       pass_skipped_words[entry.pass] = model.skipped_words;
       passes_checked++;
       pending_passes.delete(i);
@@ -2044,6 +2055,263 @@
     figure("drain_cycles_per_kbeat", 1000.0 * cycles / beats);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Pool fields of the done word
+  // --------------------------------------------------------------------------
+  // Each test below works out its passes' chunk counts by hand, checks the
+  // done word's overflow, pool used up and chunks taken against them and
+  // prints the three. Each may follow another test in the same run, so it
+  // takes free tags and sets its watchdog from the current cycle.
+
+  function automatic int free_tag();
+    for (int t = 0; t < TAGS; t++) begin
+      if (tag_state[t] == TAG_FREE)
+        return t;
+    end
+    fail("bench: no free tag");
+    return -1;
+  endfunction
+
+  function automatic void directed_l2(int ready_percent, int delay);
+    aw_ready_percent = ready_percent;
+    w_ready_percent  = ready_percent;
+    b_delay_max      = delay;
+    aw_hold          = 1'b0;
+    w_hold           = 1'b0;
+    gap_percent      = 0;
+  endfunction
+
+  // The count taken is given whole and compared modulo 4,096. The model must
+  // agree with the hand count too, since the check of every pass relies on it.
+  function automatic void expect_done(string test, int tag, bit overflow, bit used_up, int taken);
+    logic [63:0] word;
+    int          pass;
+
+    if (tag < 0 || !pass_of_tag.exists(tag) || !tag_done_seen[tag]) begin
+      fail($sformatf("%s: no done word for tag %0d", test, tag));
+      return;
+    end
+    word = tag_done_word[tag];
+    pass = pass_of_tag[tag];
+    $display("INFO: %s: pass %0d, pool of %0d, %0d chunks needed, done word %h: overflow %b, pool used up %b, chunks taken %0d",
+             test, pass, tag_pool_chunks[tag], model.expected_chunks(pass), word, word[16], word[18], word[30:19]);
+    if (word[16] !== overflow || word[18] !== used_up || word[30:19] !== 12'(taken))
+      fail($sformatf("%s: pass %0d done word %h has overflow %b, pool used up %b, chunks taken %0d, expected %b, %b and %0d",
+                     test, pass, word, word[16], word[18], word[30:19], overflow, used_up, taken % 4096));
+    if (model.expected_overflow(pass) != overflow || model.expected_pool_used_up(pass) != used_up ||
+        model.expected_chunks_taken(pass) != taken)
+      fail($sformatf("bench: %s: pass %0d, the model expects overflow %b, pool used up %b and %0d chunks taken, the test %b, %b and %0d",
+                     test, pass, model.expected_overflow(pass), model.expected_pool_used_up(pass),
+                     model.expected_chunks_taken(pass), overflow, used_up, taken));
+  endfunction
+
+  // Every edge fails at every sample, so each bin gives a segment whose
+  // rows are all empty and that the drainer drops
+  function automatic packet_t blank_primitive(int x0, int y0, int x1, int y1);
+    longint a [3];
+    longint b [3];
+    longint c [3];
+    a = '{0, 0, 0};
+    b = '{0, 0, 0};
+    c = '{-1, -1, -1};
+    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
+  endfunction
+
+  // One-word records, 64 in bin (0,0) and one in each other bin of columns
+  // 0 to 3 and rows 0 and 1, so 2 + 7 = 9 chunks
+  function automatic void nine_chunks();
+    send(full_primitive(0, 0, 3, 1));
+    for (int i = 0; i < 63; i++)
+      send(full_primitive(0, 0, 0, 0));
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // pool_exact
+  // --------------------------------------------------------------------------
+
+  // Nine chunks from pools of 9 and 10, back to back, with slow responses so
+  // that the second pass is queued behind the first one's done word
+  task automatic test_pool_exact();
+    logic [3:0] offsets [32];
+    int         exact;
+    int         spare;
+
+    cycle_limit = core_cycle + 8000;
+    directed_l2(80, 30);
+    centred_pattern(offsets);
+    exact = free_tag();
+    configure(exact, 32, 16, offsets, 9, 1'b0);
+    start_pass();
+    nine_chunks();
+    end_pass();
+    spare = free_tag();
+    stage(spare, 10, 1'b0);
+    start_pass();
+    nine_chunks();
+    end_pass();
+    wait_passes(7000);
+    expect_done("pool_exact", exact, 1'b0, 1'b1, 9);
+    expect_done("pool_exact", spare, 1'b0, 1'b0, 9);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // pool_empty
+  // --------------------------------------------------------------------------
+
+  // A pool of 0 chunks, first with records, all of them dropped, then with
+  // a primitive whose range lies outside the 8 x 4 grid and gives no segment
+  task automatic test_pool_empty();
+    logic [3:0] offsets [32];
+    int         dropped;
+    int         unused;
+
+    cycle_limit = core_cycle + 6000;
+    directed_l2(90, 12);
+    centred_pattern(offsets);
+    dropped = free_tag();
+    configure(dropped, 32, 16, offsets, 0, 1'b1);
+    start_pass();
+    send(full_primitive(0, 0, 7, 3));
+    for (int i = 0; i < 6; i++)
+      send(random_triangle(1, 32, 16));
+    end_pass();
+    unused = free_tag();
+    configure(unused, 8, 4, offsets, 0, 1'b0);
+    start_pass();
+    send(full_primitive(8, 4, 31, 15));
+    end_pass();
+    wait_passes(5000);
+    expect_done("pool_empty", dropped, 1'b1, 1'b1, 0);
+    expect_done("pool_empty", unused, 1'b0, 1'b1, 0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // pool_overflow
+  // --------------------------------------------------------------------------
+
+  // Bins (0,0) and (1,0) take 71 one-word records, two chunks each, and the
+  // other six bins of columns 0 to 3 and rows 0 and 1 one each, so ten
+  // chunks. A pool of 9 falls one short. A pool of 5 also meets records
+  // with payload once it is used up.
+  task automatic test_pool_overflow();
+    logic [3:0] offsets [32];
+    int         short_one;
+    int         short_five;
+
+    cycle_limit = core_cycle + 8000;
+    directed_l2(80, 20);
+    centred_pattern(offsets);
+    short_one = free_tag();
+    configure(short_one, 32, 16, offsets, 9, 1'b1);
+    start_pass();
+    send(full_primitive(0, 0, 3, 1));
+    for (int i = 0; i < 70; i++)
+      send(full_primitive(0, 0, 1, 0));
+    end_pass();
+    short_five = free_tag();
+    stage(short_five, 5, 1'b1);
+    start_pass();
+    send(full_primitive(0, 0, 3, 1));
+    for (int i = 0; i < 70; i++)
+      send(full_primitive(0, 0, 1, 0));
+    for (int i = 0; i < 8; i++)
+      send(random_triangle(1 + i % 2, 32, 16));
+    end_pass();
+    wait_passes(7000);
+    expect_done("pool_overflow", short_one, 1'b1, 1'b1, 9);
+    expect_done("pool_overflow", short_five, 1'b1, 1'b1, 5);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // no_chunk
+  // --------------------------------------------------------------------------
+
+  // Segments whose rows are all empty, and a range outside the 16 x 8 grid,
+  // in pools of 4,096 chunks and of one chunk
+  task automatic test_no_chunk();
+    logic [3:0] offsets [32];
+    int         largest;
+    int         single;
+
+    cycle_limit = core_cycle + 6000;
+    directed_l2(80, 30);
+    centred_pattern(offsets);
+    largest = free_tag();
+    configure(largest, 16, 8, offsets, 4096, 1'b0);
+    start_pass();
+    send(blank_primitive(0, 0, 15, 7));
+    send(full_primitive(16, 8, 31, 15));
+    send(blank_primitive(2, 1, 9, 4));
+    end_pass();
+    single = free_tag();
+    stage(single, 1, 1'b0);
+    start_pass();
+    send(blank_primitive(0, 0, 7, 3));
+    send(full_primitive(0, 8, 15, 15));
+    end_pass();
+    wait_passes(5000);
+    expect_done("no_chunk", largest, 1'b0, 1'b0, 0);
+    expect_done("no_chunk", single, 1'b0, 1'b0, 0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // pool_wrap
+  // --------------------------------------------------------------------------
+
+  // Every bin takes 49 raw records of nine words and one full record, which
+  // is 442 words, seven chunks of 63 and one word more, so 4,096 chunks in
+  // all. Raw records give the drainer its highest rate in words, and the L2
+  // is ready in every cycle.
+  localparam int WRAP_RAW_RECORDS = 49;
+
+  function automatic void wrap_chunks();
+    int tile;
+    int bx;
+    int by;
+    for (int round = 0; round < WRAP_RAW_RECORDS; round++) begin
+      for (int i = 0; i < 512; i++) begin
+        tile = i % 8;
+        bx   = tile % 4 + 4 * ((i / 8) % 8);
+        by   = tile / 4 + 2 * ((i / 64) % 8);
+        send(dense_primitive(bx, by, bx, by, bx, by, round));
+      end
+    end
+    send(full_primitive(0, 0, 31, 15));
+  endfunction
+
+  // A pool of 4,095 falls one chunk short and sets every bit of the count.
+  // A pool of 4,096 is used up exactly, and the count wraps to 0. The next
+  // pass counts from 0 again.
+  task automatic test_pool_wrap();
+    logic [3:0] offsets [32];
+    int         short_one;
+    int         wrap;
+    int         after;
+
+    cycle_limit = core_cycle + 600000;
+    directed_l2(100, 0);
+    jitter_pattern(offsets);
+    short_one = free_tag();
+    configure(short_one, 32, 16, offsets, 4095, 1'b1);
+    start_pass();
+    wrap_chunks();
+    end_pass();
+    wrap = free_tag();
+    stage(wrap, 4096, 1'b0);
+    start_pass();
+    wrap_chunks();
+    end_pass();
+    after = free_tag();
+    stage(after, 4096, 1'b0);
+    start_pass();
+    send(full_primitive(0, 0, 3, 1));
+    end_pass();
+    wait_passes(560000);
+    expect_done("pool_wrap", short_one, 1'b1, 1'b1, 4095);
+    expect_done("pool_wrap", wrap, 1'b0, 1'b1, 4096);
+    expect_done("pool_wrap", after, 1'b0, 1'b0, 8);
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -2081,13 +2349,27 @@
       "axi_error":      test_axi_error();
       "stalls":         test_stalls();
       "drain":          test_drain();
+      "pool_exact":     test_pool_exact();
+      "pool_empty":     test_pool_empty();
+      "pool_overflow":  test_pool_overflow();
+      "no_chunk":       test_no_chunk();
+      "pool_wrap":      test_pool_wrap();
       default:          fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  function automatic bit can_follow(string name);
+    case (name)
+      "drain", "pool_exact", "pool_empty", "pool_overflow", "no_chunk", "pool_wrap":
+        return 1'b1;
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
   // +test takes one name or several joined by commas, run in turn. Only
-  // drain can follow another test, because the others take fixed tags and
-  // cycle limits.
+  // drain and the pool tests can follow another test, because the others
+  // take fixed tags and cycle limits.
   initial begin
     int unsigned seed;
     string       tests [$];
@@ -2117,7 +2399,7 @@
     core_rst_n = 1'b1;
 
     foreach (tests[i]) begin
-      if (i > 0 && tests[i] != "drain")
+      if (i > 0 && !can_follow(tests[i]))
         fail($sformatf("test %s cannot follow another test", tests[i]));
       else
         run_test(tests[i]);
