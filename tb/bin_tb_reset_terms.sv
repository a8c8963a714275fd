// ============================================================================
// bin_tb_reset_terms.sv    Tile core resets in mid-traffic at its ports
// ============================================================================

module bin_tb_reset_terms;

  timeunit 1ns;
  timeprecision 1ps;

  import bin_ref_pkg::*;
  import bin_tb_pkg::*;

  localparam int TILE          = 5;
  localparam int FIFO_DEPTH    = 6;
  localparam int CREDIT_LIMIT  = 96;
  localparam int EPISODE_LIMIT = 6000;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real  core_period_ns = 0.9434;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.1);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  logic         bc_valid   = 1'b0;
  logic [255:0] bc_data    = '0;
  logic         bc_credit;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         rec_credit = 1'b0;
  logic [7:0]   scan_out;

  bin_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_id    (3'(TILE)),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_credit  (bc_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_credit (rec_credit),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bin_ref_model model;

  // Requests of the sequence, taken up by the port process at the next edge
  packet_t     pending [$];
  int          reset_cycles_left  = 0;
  bit          hold_credits       = 1'b1;
  int          one_shot_credits   = 0;
  int          credit_gap_percent = 0;

  // Port bookkeeping since the last reset
  longint      core_cycle         = 0;
  bit          reset_acted        = 1'b0;
  int          packet_credits     = FIFO_DEPTH;
  int          packets_in_tile    = 0;
  int          record_credits     = 0;
  longint      words_seen         = 0;
  longint      words_in_episode   = 0;
  longint      cycles_since_reset = 0;

  // Expected record stream, one entry a word
  logic [63:0] expected_word [$];
  bit          expected_last [$];
  int          segments_checked   = 0;

  string       episode            = "start";
  int          episodes_run       = 0;
  int          next_id            = 1;

  // ==========================================================================
  // Expected records
  // ==========================================================================

  function automatic void expect_word(logic [63:0] word, bit last);
    expected_word.push_back(word);
    expected_last.push_back(last);
  endfunction

  // A marker segment is the packet's type and bits [47:4] in one word
  function automatic void expect_marker(packet_t p);
    logic [63:0] word;
    word        = '0;
    word[63]    = 1'b1;
    word[62:59] = p[3:0];
    word[43:0]  = p[47:4];
    expect_word(word, 1'b1);
  endfunction

  // One segment for every bin of the clamped range that the tile owns, row
  // by row, empty bins included
  function automatic void expect_primitive(packet_t p);
    logic [63:0] words [$];
    logic [31:0] kinds;
    int          first_x;
    int          first_y;

    model.load_primitive(p);
    first_x = int'(p[24:20]) + ((TILE % 4 - int'(p[24:20])) % 4 + 4) % 4;
    first_y = int'(p[28:25]) + ((TILE / 4 - int'(p[28:25])) % 2 + 2) % 2;
    for (int by = first_y; by <= model.last_y; by += 2) begin
      for (int bx = first_x; bx <= model.last_x; bx += 4) begin
        model.evaluate_bin(bx, by);
        model.encode_bin(bx, by, words, kinds);
        foreach (words[i])
          expect_word(words[i], i == words.size() - 1);
      end
    end
  endfunction

  function automatic void expect_packet(packet_t p);
    case (int'(p[3:0]))
      TYPE_PRIMITIVE: expect_primitive(p);
      TYPE_GRID, TYPE_PATTERN: model.packet(p);
      TYPE_POOL, TYPE_TABLE, TYPE_START, TYPE_END: expect_marker(p);
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Port process
  // ==========================================================================
  // Outputs are checked as sampled at each edge, before the edge's own
  // reset is taken into account, so a word that left before a reset is
  // still compared.

  function automatic void check_outputs();
    if (!reset_acted)
      return;

    if ($isunknown({bc_credit, rec_valid, rec_last}))
      fail($sformatf("%s: unknown control output, bc_credit %b rec_valid %b rec_last %b",
                     episode, bc_credit, rec_valid, rec_last));

    // The top's return stage takes rec_last only with rec_valid, so a stray
    // rec_last shows at the tile's ports alone
    if (rec_last === 1'b1 && rec_valid !== 1'b1)
      fail($sformatf("%s: rec_last high without rec_valid, %0d cycles after the last reset",
                     episode, cycles_since_reset));

    if (rec_valid !== 1'b1 && rec_data !== 64'd0)
      fail($sformatf("%s: rec_data %h while rec_valid is low", episode, rec_data));

    if (bc_credit === 1'b1) begin
      if (packets_in_tile == 0)
        fail($sformatf("%s: bc_credit with no packet in the tile", episode));
      else
        packets_in_tile--;
      packet_credits++;
    end

    if (rec_valid === 1'b1) begin
      words_seen++;
      words_in_episode++;
      if (record_credits == 0)
        fail($sformatf("%s: record word %h without a credit, %0d cycles after the last reset",
                       episode, rec_data, cycles_since_reset));
      else
        record_credits--;

      if (expected_word.size() == 0) begin
        fail($sformatf("%s: unexpected record word %h, last %b", episode, rec_data, rec_last));
      end else begin
        if (rec_data !== expected_word[0] || rec_last !== expected_last[0])
          fail($sformatf("%s: record word %h last %b, expected %h last %b", episode,
                         rec_data, rec_last, expected_word[0], expected_last[0]));
        else if (expected_last[0])
          segments_checked++;
        void'(expected_word.pop_front());
        void'(expected_last.pop_front());
      end
    end
  endfunction

  // A reset abandons every record in flight, and the tile comes back with
  // the reset grid and pattern, an empty FIFO and no record credit
  function automatic void take_reset();
    expected_word.delete();
    expected_last.delete();
    packet_credits     = FIFO_DEPTH;
    packets_in_tile    = 0;
    record_credits     = 0;
    cycles_since_reset = 0;
    model.reset(1'b0);
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;

    core_cycle++;
    cycles_since_reset++;
    check_outputs();

    if (core_rst_n === 1'b0) begin
      reset_acted = 1'b1;
      take_reset();
    end else if (rec_credit === 1'b1) begin
      record_credits++;
    end

    // Inputs of the next cycle
    in_reset = (reset_cycles_left > 0);
    if (in_reset)
      reset_cycles_left--;
    core_rst_n <= !in_reset;

    if (!in_reset && packet_credits > 0 && pending.size() > 0) begin
      bc_valid <= 1'b1;
      bc_data  <= pending[0];
      expect_packet(pending.pop_front());
      packet_credits--;
      packets_in_tile++;
    end else begin
      bc_valid <= 1'b0;
    end

    if (in_reset) begin
      rec_credit <= 1'b0;
    end else if (one_shot_credits > 0) begin
      rec_credit <= 1'b1;
      one_shot_credits--;
    end else if (!hold_credits && record_credits + int'(rec_credit) < CREDIT_LIMIT) begin
      rec_credit <= (stimulus_range(1, 100) > credit_gap_percent);
    end else begin
      rec_credit <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_cycle == 400000) begin
      fail("watchdog: still running after 400000 core cycles");
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic void send(packet_t p);
    pending.push_back(p);
  endfunction

  function automatic longint round_real(real value);
    return (value >= 0.0) ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(0.5 - value));
  endfunction

  // Edges through three vertices given in samples, positive inside. The
  // larger of A and B is scaled to 2048.
  function automatic packet_t triangle(real vx[3], real vy[3], int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    real    edge_a;
    real    edge_b;
    real    edge_c;
    real    scale;
    real    centre_x;
    real    centre_y;
    int     next;

    centre_x = (vx[0] + vx[1] + vx[2]) / 3.0;
    centre_y = (vy[0] + vy[1] + vy[2]) / 3.0;
    for (int e = 0; e < 3; e++) begin
      next   = (e + 1) % 3;
      edge_a = vy[e] - vy[next];
      edge_b = vx[next] - vx[e];
      edge_c = vx[e] * vy[next] - vx[next] * vy[e];
      scale  = (edge_a < 0.0 ? -edge_a : edge_a) > (edge_b < 0.0 ? -edge_b : edge_b)
               ? (edge_a < 0.0 ? -edge_a : edge_a) : (edge_b < 0.0 ? -edge_b : edge_b);
      if (scale < 1.0e-6)
        scale = 1.0;
      if (edge_a * centre_x + edge_b * centre_y + edge_c < 0.0) begin
        edge_a = -edge_a;
        edge_b = -edge_b;
        edge_c = -edge_c;
      end
      a[e] = round_real(2048.0 * edge_a / scale);
      b[e] = round_real(2048.0 * edge_b / scale);
      c[e] = round_real(2048.0 * edge_c / scale);
    end
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  // Random triangle over the bins (x0, y0) to (x1, y1), its range that box
  function automatic packet_t random_triangle(int x0, int y0, int x1, int y1);
    real vx [3];
    real vy [3];
    for (int i = 0; i < 3; i++) begin
      vx[i] = 32.0 * x0 + (32.0 * (x1 - x0 + 1) - 1.0) * stimulus_range(0, 1024) / 1024.0;
      vy[i] = 16.0 * y0 + (16.0 * (y1 - y0 + 1) - 1.0) * stimulus_range(0, 1024) / 1024.0;
    end
    return triangle(vx, vy, x0, y0, x1, y1);
  endfunction

  // Every sample of every bin of the range covered
  function automatic packet_t full_primitive(int x0, int y0, int x1, int y1);
    longint a [3];
    longint b [3];
    longint c [3];
    a = '{256, 0, -256};
    b = '{0, 256, -256};
    c = '{64 * 256, 64 * 256, 2048 * 256};
    return model.make_primitive(next_id++, x0, y0, x1, y1, a, b, c);
  endfunction

  function automatic void random_pattern(output logic [3:0] offsets[32]);
    foreach (offsets[k])
      offsets[k] = 4'(stimulus_range(0, 15));
  endfunction

  // Markers, configuration and primitives of one to six bins a side
  function automatic void random_batch(int primitives);
    logic [3:0] offsets [32];
    int         x0;
    int         y0;
    int         width;
    int         height;

    if (stimulus_range(0, 1) == 1)
      send(model.make_grid(stimulus_range(12, 32), stimulus_range(6, 16)));
    if (stimulus_range(0, 1) == 1) begin
      random_pattern(offsets);
      send(model.make_pattern(offsets));
    end
    send(model.make_pool(64'h10_0000 * stimulus_range(1, 200), stimulus_range(1, 4000)));
    send(model.make_table(64'h1000 * stimulus_range(1, 4000)));
    send(model.make_start());
    for (int i = 0; i < primitives; i++) begin
      width  = stimulus_range(1, 6);
      height = stimulus_range(1, 6);
      x0     = stimulus_range(0, 32 - width);
      y0     = stimulus_range(0, 16 - height);
      if (stimulus_range(0, 7) == 0)
        send(full_primitive(x0, y0, x0 + width - 1, y0 + height - 1));
      else
        send(random_triangle(x0, y0, x0 + width - 1, y0 + height - 1));
    end
    send(model.make_end());
  endfunction

  // ==========================================================================
  // Sequence steps
  // ==========================================================================
  // The sequence acts between edges, on the falling edge of the clock.

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic core_reset(int length);
    reset_cycles_left = length;
    cycles(length + 1);
  endtask

  task automatic begin_episode(string name);
    episode          = name;
    words_in_episode = 0;
    episodes_run++;
  endtask

  // Every packet sent and every expected word received, with credits free
  task automatic drain(string what);
    int waited;
    hold_credits = 1'b0;
    waited = 0;
    while ((pending.size() > 0 || expected_word.size() > 0) && waited < EPISODE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (expected_word.size() > 0 || pending.size() > 0)
      fail($sformatf("%s: %s: %0d record words and %0d packets still outstanding after %0d cycles",
                     episode, what, expected_word.size(), pending.size(), waited));
    cycles(30);
    if (expected_word.size() > 0)
      fail($sformatf("%s: %s: %0d record words outstanding", episode, what, expected_word.size()));
  endtask

  // A clean batch after a reset, checked to its last word
  task automatic recover(int primitives);
    random_batch(primitives);
    drain("recovery");
    $display("INFO: %s: %0d segments checked in all, %0d words in this episode", episode,
             segments_checked, words_in_episode);
  endtask

  // The last word of a segment waits in the packer for its credit. The
  // credit arrives with a reset of LENGTH cycles, timed so that the word
  // would leave in the first cycle after the port's reset has ended, while
  // the core reset, registered once more inside the tile, still holds.
  task automatic cut_last_word(string name, bit marker, int length);
    int words_before;

    begin_episode($sformatf("%s_%0d", name, length));
    hold_credits = 1'b1;
    core_reset(4);
    if (marker) begin
      send(model.make_table(64'h1000 * stimulus_range(1, 4000)));
    end else begin
      send(random_triangle(TILE % 4, TILE / 4, TILE % 4, TILE / 4));
    end
    cycles(40);
    words_before = expected_word.size() - 1;
    one_shot_credits = words_before;
    cycles(words_before + 60);
    if (expected_word.size() != 1)
      fail($sformatf("%s: %0d words waiting instead of the last one", episode, expected_word.size()));

    one_shot_credits = 1;
    cycles(1);
    core_reset(length);
    cycles(40);
    if (words_in_episode != words_before)
      fail($sformatf("%s: %0d words left the tile, expected %0d", episode, words_in_episode, words_before));
    recover(3);
  endtask

  // A batch cut by a reset at a random cycle, then a clean one
  task automatic cut_random(int index);
    int length;
    int delay;

    length = (stimulus_range(0, 3) == 0) ? stimulus_range(4, 12) : stimulus_range(1, 3);
    delay  = stimulus_range(1, 160);
    begin_episode($sformatf("random_cut_%0d", index));
    credit_gap_percent = stimulus_range(0, 60);
    hold_credits = 1'b0;
    random_batch(stimulus_range(3, 10));
    cycles(delay);
    $display("INFO: %s: reset of %0d cycles after %0d cycles, %0d words had left, %0d outstanding",
             episode, length, delay, words_in_episode, expected_word.size());
    pending.delete();
    core_reset(length);
    recover(stimulus_range(2, 5));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned seed;
    int          random_cuts;

    seed        = 1;
    random_cuts = 120;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cuts=%d", random_cuts));
    seed_all(seed);
    model = new();
    $display("INFO: tile %0d, seed %0d, core period %0.4f ns", TILE, seed, core_period_ns);

    // From unknown
    reset_cycles_left = 12;
    cycles(14);
    begin_episode("first");
    recover(4);

    // The last word of a marker and of a bin segment cut at its credit
    for (int length = 1; length <= 3; length++) begin
      cut_last_word("marker_cut", 1'b1, length);
      cut_last_word("trailer_cut", 1'b0, length);
    end

    for (int i = 0; i < random_cuts; i++)
      cut_random(i);

    $display("INFO: %0d episodes, %0d segments checked, %0d words, %0d core cycles",
             episodes_run, segments_checked, words_seen, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d episodes)", errors, episodes_run);
    $finish;
  end

endmodule
