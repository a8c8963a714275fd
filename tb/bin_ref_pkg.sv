// ============================================================================
// bin_ref_pkg.sv    Reference model of the binning unit
// ============================================================================

package bin_ref_pkg;

  typedef logic [255:0] packet_t;

  // Packet types
  localparam int TYPE_PRIMITIVE = 1;
  localparam int TYPE_GRID      = 2;
  localparam int TYPE_PATTERN   = 3;
  localparam int TYPE_POOL      = 4;
  localparam int TYPE_TABLE     = 5;
  localparam int TYPE_START     = 6;
  localparam int TYPE_END       = 7;

  // L2 geometry
  localparam int BINS             = 512;
  localparam int CHUNK_BYTES      = 512;
  localparam int CHUNK_DATA_WORDS = 63;
  localparam int POOL_CHUNKS_MAX  = 4096;
  localparam int DONE_OFFSET      = 2048;

  localparam longint unsigned ADDRESS_MASK = 64'h0000_00FF_FFFF_FFFF;

  // Mismatch lines printed by one check, the count returned is always exact
  localparam int MISMATCH_PRINT_LIMIT = 64;

  // ==========================================================================
  // Sparse L2 image
  // ==========================================================================

  class bin_l2_memory;

    logic [63:0] words [longint unsigned];
    bit          undefined_words [longint unsigned];

    function void write_word(longint unsigned byte_address, logic [63:0] data);
      words[byte_address >> 3] = data;
      undefined_words.delete(byte_address >> 3);
    endfunction

    // A word of a burst that got an error response holds undefined data
    function void write_undefined(longint unsigned byte_address, logic [63:0] data);
      words[byte_address >> 3]           = data;
      undefined_words[byte_address >> 3] = 1'b1;
    endfunction

    function bit undefined(longint unsigned byte_address);
      return undefined_words.exists(byte_address >> 3) != 0;
    endfunction

    function logic [63:0] read_word(longint unsigned byte_address);
      if (words.exists(byte_address >> 3))
        return words[byte_address >> 3];
      return 'x;
    endfunction

    function bit written(longint unsigned byte_address);
      return words.exists(byte_address >> 3) != 0;
    endfunction

    function void clear();
      words.delete();
      undefined_words.delete();
    endfunction

  endclass

  // ==========================================================================
  // One pass and its expected lists
  // ==========================================================================

  class bin_ref_pass;

    longint unsigned pool_base;
    int              pool_size;
    longint unsigned table_base;
    int              pass_count;

    // Records of a bin, flat, with the length of each record beside them
    logic [63:0] bin_words [BINS][$];
    int          record_length [BINS][$];

    function new();
      pool_base  = 0;
      pool_size  = 0;
      table_base = 0;
      pass_count = 0;
    endfunction

    function void add_record(int bin, const ref logic [63:0] record[$]);
      foreach (record[i])
        bin_words[bin].push_back(record[i]);
      record_length[bin].push_back(record.size());
    endfunction

    function int record_words();
      int total;
      total = 0;
      for (int bin = 0; bin < BINS; bin++)
        total += bin_words[bin].size();
      return total;
    endfunction

    function int chunks();
      int total;
      total = 0;
      for (int bin = 0; bin < BINS; bin++)
        total += (bin_words[bin].size() + CHUNK_DATA_WORDS - 1) / CHUNK_DATA_WORDS;
      return total;
    endfunction

  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class bin_ref_model;

    // Configuration
    int              grid_width;
    int              grid_height;
    logic [3:0]      pattern [32];
    longint unsigned staged_pool_base;
    int              staged_pool_size;
    longint unsigned staged_table_base;

    // Pass state
    bit              in_pass;
    int              pass_count;
    bin_ref_pass     current;
    bin_ref_pass     ended [$];

    // Decoded primitive
    logic [15:0]     primitive_id;
    int              first_x;
    int              first_y;
    int              last_x;
    int              last_y;
    longint          edge_a [3];
    longint          edge_b [3];
    longint          edge_c [3];
    bit              top_left [3];

    // Edge terms of the 512 sample positions of a bin, without the bin origin
    longint          sample_term [3][512];

    // Coverage of the bin last evaluated
    logic [31:0]     bin_rows [16];

    // Mismatches printed by the running check
    int              printed;

    // Words of the last check left unchecked because L2 holds them undefined
    int              skipped_words;

    function new();
      pass_count = 0;
      reset(1'b1);
    endfunction

    // ------------------------------------------------------------------------
    // Reset and packets
    // ------------------------------------------------------------------------

    function void reset(bit fabric);
      grid_width        = 32;
      grid_height       = 16;
      foreach (pattern[k])
        pattern[k] = 4'b1010;
      staged_pool_base  = 0;
      staged_pool_size  = POOL_CHUNKS_MAX;
      staged_table_base = 0;
      in_pass           = 1'b0;
      current           = null;
      if (fabric)
        pass_count = 0;
    endfunction

    function void packet(packet_t p);
      case (int'(p[3:0]))
        TYPE_PRIMITIVE: begin
          if (in_pass)
            rasterize(p);
        end

        TYPE_GRID: begin
          grid_width  = int'(p[8:4]) + 1;
          grid_height = int'(p[12:9]) + 1;
        end

        TYPE_PATTERN: begin
          for (int k = 0; k < 32; k++)
            pattern[k] = p[4*k+4 +: 4];
        end

        TYPE_POOL: begin
          staged_pool_base = longint'(p[34:4]) << 9;
          staged_pool_size = int'(p[47:35]);
          if (staged_pool_size > POOL_CHUNKS_MAX)
            staged_pool_size = POOL_CHUNKS_MAX;
        end

        TYPE_TABLE: begin
          staged_table_base = longint'(p[31:4]) << 12;
        end

        TYPE_START: begin
          if (!in_pass) begin
            in_pass = 1'b1;
            current            = new();
            current.pool_base  = staged_pool_base;
            current.pool_size  = staged_pool_size;
            current.table_base = staged_table_base;
          end
        end

        TYPE_END: begin
          if (in_pass) begin
            in_pass            = 1'b0;
            pass_count         = (pass_count + 1) % 65536;
            current.pass_count = pass_count;
            ended.push_back(current);
            current = null;
          end
        end

        default: begin
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Ended passes
    // ------------------------------------------------------------------------

    function int passes_ended();
      return ended.size();
    endfunction

    function longint unsigned table_address(int pass);
      return ended[pass].table_base;
    endfunction

    function longint unsigned done_address(int pass);
      return (ended[pass].table_base + longint'(DONE_OFFSET)) & ADDRESS_MASK;
    endfunction

    function logic [63:0] expected_done_word(int pass, bit overflow, bit error);
      logic [63:0] word;
      word        = '0;
      word[15:0]  = 16'(ended[pass].pass_count);
      word[16]    = overflow;
      word[17]    = error;
      word[18]    = expected_pool_used_up(pass);
      word[30:19] = 12'(expected_chunks_taken(pass));
      return word;
    endfunction

    function int expected_record_words(int pass);
      return ended[pass].record_words();
    endfunction

    function int expected_chunks(int pass);
      return ended[pass].chunks();
    endfunction

    function bit expected_overflow(int pass);
      return ended[pass].chunks() > ended[pass].pool_size;
    endfunction

    // A pass that needs more chunks than its pool holds has taken them all
    function bit expected_pool_used_up(int pass);
      return ended[pass].chunks() >= ended[pass].pool_size;
    endfunction

    // The whole count, of which the done word keeps 12 bits
    function int expected_chunks_taken(int pass);
      if (ended[pass].chunks() > ended[pass].pool_size)
        return ended[pass].pool_size;
      return ended[pass].chunks();
    endfunction

    // ------------------------------------------------------------------------
    // Coverage
    // ------------------------------------------------------------------------

    function int owner(int bx, int by);
      return (bx % 4) + 4 * (by % 2);
    endfunction

    function void load_primitive(packet_t p);
      longint ox;
      longint oy;
      int     k;

      primitive_id = p[19:4];
      first_x      = int'(p[24:20]);
      first_y      = int'(p[28:25]);
      last_x       = int'(p[33:29]);
      last_y       = int'(p[37:34]);
      if (last_x > grid_width - 1)
        last_x = grid_width - 1;
      if (last_y > grid_height - 1)
        last_y = grid_height - 1;

      for (int e = 0; e < 3; e++) begin
        edge_a[e]   = longint'(signed'(p[40 + 72*e +: 24]));
        edge_b[e]   = longint'(signed'(p[64 + 72*e +: 24]));
        edge_c[e]   = longint'(signed'(p[88 + 72*e +: 24]));
        top_left[e] = edge_a[e] > 0 || (edge_a[e] == 0 && edge_b[e] > 0);
      end

      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 32; c++) begin
          k  = 8 * (r % 4) + (c % 8);
          ox = longint'(pattern[k][1:0]);
          oy = longint'(pattern[k][3:2]);
          for (int e = 0; e < 3; e++)
            sample_term[e][32*r + c] = edge_a[e] * (longint'(4*c) + ox) + edge_b[e] * (longint'(4*r) + oy);
        end
      end
    endfunction

    // Fills bin_rows for the loaded primitive
    function void evaluate_bin(int bx, int by);
      longint origin [3];
      longint value;
      bit     covered;
      int     s;

      for (int e = 0; e < 3; e++)
        origin[e] = edge_a[e] * (128 * bx) + edge_b[e] * (64 * by) + 4 * edge_c[e];

      for (int r = 0; r < 16; r++) begin
        bin_rows[r] = '0;
        for (int c = 0; c < 32; c++) begin
          s      = 32*r + c;
          covered = 1'b1;
          for (int e = 0; e < 3; e++) begin
            value = origin[e] + sample_term[e][s];
            if (value < 0 || (value == 0 && !top_left[e]))
              covered = 1'b0;
          end
          bin_rows[r][c] = covered;
        end
      end
    endfunction

    function logic [511:0] bin_mask(packet_t prim, int bx, int by);
      logic [511:0] mask;
      load_primitive(prim);
      evaluate_bin(bx, by);
      for (int r = 0; r < 16; r++)
        mask[32*r +: 32] = bin_rows[r];
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Row encoding and segments
    // ------------------------------------------------------------------------

    function int run_count(logic [31:0] row);
      int runs;
      runs = 0;
      for (int c = 0; c < 32; c++) begin
        if (row[c] && (c == 0 || !row[c-1]))
          runs++;
      end
      return runs;
    endfunction

    function logic [1:0] row_kind(logic [31:0] row);
      if (row == '0)
        return 2'd0;
      if (row == '1)
        return 2'd1;
      if (run_count(row) <= 3)
        return 2'd2;
      return 2'd3;
    endfunction

    function logic [31:0] row_item(logic [31:0] row);
      logic [31:0] item;
      int          runs;

      case (row_kind(row))
        2'd2: begin
          item = '0;
          runs = 0;
          for (int c = 0; c < 32; c++) begin
            if (row[c] && (c == 0 || !row[c-1]))
              item[10*runs +: 5] = 5'(c);
            if (row[c] && (c == 31 || !row[c+1])) begin
              item[10*runs + 5 +: 5] = 5'(c);
              runs++;
            end
          end
          item[31:30] = 2'(runs);
          return item;
        end
        2'd3:
          return row;
        default:
          return '0;
      endcase
    endfunction

    function logic [63:0] header_word(int bx, int by);
      logic [63:0] word;
      word        = '0;
      word[15:0]  = primitive_id;
      word[20:16] = 5'(bx);
      word[24:21] = 4'(by);
      return word;
    endfunction

    // Record-stream words of the evaluated bin, the kinds returned separately
    function void encode_bin(int bx, int by, ref logic [63:0] words[$], output logic [31:0] kinds);
      logic [31:0] items [$];
      logic [1:0]  kind;
      logic [63:0] word;

      words.delete();
      words.push_back(header_word(bx, by));

      kinds = '0;
      for (int r = 0; r < 16; r++) begin
        kind            = row_kind(bin_rows[r]);
        kinds[2*r +: 2] = kind;
        if (kind[1])
          items.push_back(row_item(bin_rows[r]));
      end

      for (int i = 0; i < items.size(); i += 2) begin
        word[31:0]  = items[i];
        word[63:32] = (i + 1 < items.size()) ? items[i+1] : 32'd0;
        words.push_back(word);
      end

      word        = '0;
      word[31:0]  = kinds;
      words.push_back(word);
    endfunction

    function void expected_segment(packet_t prim, int bx, int by, ref logic [63:0] words[$]);
      logic [31:0] kinds;
      load_primitive(prim);
      evaluate_bin(bx, by);
      encode_bin(bx, by, words, kinds);
    endfunction

    // Every in-range bin makes a segment, only those with a covered row a record
    function void rasterize(packet_t p);
      logic [63:0] words [$];
      logic [31:0] kinds;

      load_primitive(p);
      for (int by = first_y; by <= last_y; by++) begin
        for (int bx = first_x; bx <= last_x; bx++) begin
          evaluate_bin(bx, by);
          encode_bin(bx, by, words, kinds);
          if (kinds != '0) begin
            void'(words.pop_back());
            words[0][63:32] = kinds;
            current.add_record(32*by + bx, words);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Packet builders
    // ------------------------------------------------------------------------

    function packet_t make_primitive(int id, int x0, int y0, int x1, int y1,
                                     longint a[3], longint b[3], longint c[3]);
      packet_t p;
      p        = '0;
      p[3:0]   = 4'(TYPE_PRIMITIVE);
      p[19:4]  = 16'(id);
      p[24:20] = 5'(x0);
      p[28:25] = 4'(y0);
      p[33:29] = 5'(x1);
      p[37:34] = 4'(y1);
      for (int e = 0; e < 3; e++) begin
        p[40 + 72*e +: 24] = 24'(a[e]);
        p[64 + 72*e +: 24] = 24'(b[e]);
        p[88 + 72*e +: 24] = 24'(c[e]);
      end
      return p;
    endfunction

    function packet_t make_grid(int width, int height);
      packet_t p;
      p       = '0;
      p[3:0]  = 4'(TYPE_GRID);
      p[8:4]  = 5'(width - 1);
      p[12:9] = 4'(height - 1);
      return p;
    endfunction

    function packet_t make_pattern(logic [3:0] offsets[32]);
      packet_t p;
      p      = '0;
      p[3:0] = 4'(TYPE_PATTERN);
      for (int k = 0; k < 32; k++)
        p[4*k+4 +: 4] = offsets[k];
      return p;
    endfunction

    function packet_t make_pool(longint unsigned base_address, int chunks);
      packet_t p;
      p        = '0;
      p[3:0]   = 4'(TYPE_POOL);
      p[34:4]  = base_address[39:9];
      p[47:35] = 13'(chunks);
      return p;
    endfunction

    function packet_t make_table(longint unsigned base_address);
      packet_t p;
      p       = '0;
      p[3:0]  = 4'(TYPE_TABLE);
      p[31:4] = base_address[39:12];
      return p;
    endfunction

    function packet_t make_start();
      packet_t p;
      p      = '0;
      p[3:0] = 4'(TYPE_START);
      return p;
    endfunction

    function packet_t make_end();
      packet_t p;
      p      = '0;
      p[3:0] = 4'(TYPE_END);
      return p;
    endfunction

    // ------------------------------------------------------------------------
    // L2 check
    // ------------------------------------------------------------------------

    function void report(int pass, int bin, int record, string text);
      if (printed < MISMATCH_PRINT_LIMIT)
        $display("MISMATCH pass %0d bin (%0d,%0d) record %0d: %s", pass, bin % 32, bin / 32, record, text);
      printed++;
    endfunction

    function int record_words_of(logic [63:0] header);
      int items;
      items = 0;
      for (int r = 0; r < 16; r++) begin
        if (header[32 + 2*r + 1])
          items++;
      end
      return 1 + (items + 1) / 2;
    endfunction

    // Compares one record found in L2 with expected record `index` of the bin.
    // Words that L2 holds undefined match anything.
    function bit record_equal(bin_ref_pass expected, int bin, int index, int offset,
                              const ref logic [63:0] found[$], const ref bit known[$],
                              input int start, int length);
      if (expected.record_length[bin][index] != length)
        return 1'b0;
      for (int i = 0; i < length; i++) begin
        if (!known[start + i])
          continue;
        if (found[start + i] !== expected.bin_words[bin][offset + i])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function int check_pass(int pass, bin_l2_memory l2, bit allow_drops);
      bin_ref_pass     expected;
      bit              chunk_used [POOL_CHUNKS_MAX];
      int              chunks_used;
      int              highest_chunk;
      int              mismatches;
      logic [63:0]     table_word;
      logic [31:0]     entry;
      int              head;
      int              tail;
      int              tail_word;
      int              chunk;
      logic [63:0]     word;
      logic [63:0]     link;
      logic [63:0]     found [$];
      bit              known [$];
      bit              broken;
      bit              cut;
      bit              any_cut;
      int              start;
      int              length;
      int              record;
      int              next_expected;
      int              offset;
      int              offsets [$];
      int              records_expected;
      bit              matched;
      longint unsigned address;

      printed       = 0;
      mismatches    = 0;
      skipped_words = 0;
      any_cut       = 1'b0;
      if (pass < 0 || pass >= ended.size()) begin
        $display("MISMATCH pass %0d: no such pass ended (%0d ended)", pass, ended.size());
        return 1;
      end
      expected = ended[pass];

      foreach (chunk_used[i])
        chunk_used[i] = 1'b0;
      chunks_used   = 0;
      highest_chunk = -1;

      for (int bin = 0; bin < BINS; bin++) begin
        records_expected = expected.record_length[bin].size();

        // Table entry
        address    = (expected.table_base + 8 * (longint'(bin) / 2)) & ADDRESS_MASK;
        // A two-state simulator reads 'x as 0, so unwritten words are found by their key
        if (!l2.written(address)) begin
          report(pass, bin, 0, $sformatf("table word at %h not written", address));
          mismatches++;
          continue;
        end
        if (l2.undefined(address)) begin
          skipped_words++;
          any_cut = 1'b1;
          continue;
        end
        table_word = l2.read_word(address);
        entry      = (bin % 2 == 1) ? table_word[63:32] : table_word[31:0];
        if ($isunknown(entry)) begin
          report(pass, bin, 0, $sformatf("table entry at %h unknown (%h)", address, entry));
          mismatches++;
          continue;
        end

        if (entry == '0) begin
          if (records_expected != 0 && !allow_drops) begin
            report(pass, bin, 0, $sformatf("table entry 0, expected %0d records", records_expected));
            mismatches++;
          end
          continue;
        end

        if (!entry[31] || entry[0]) begin
          report(pass, bin, 0, $sformatf("table entry %h malformed", entry));
          mismatches++;
          continue;
        end
        if (records_expected == 0) begin
          report(pass, bin, 0, $sformatf("table entry %h for a bin with no record", entry));
          mismatches++;
          continue;
        end

        head      = int'(entry[30:19]);
        tail      = int'(entry[18:7]);
        tail_word = int'(entry[6:1]);
        if (tail_word == 0) begin
          report(pass, bin, 0, $sformatf("table entry %h has tail word 0", entry));
          mismatches++;
          continue;
        end

        // Walk the chunk chain from head to tail. An undefined link word
        // ends the walk, and the rest of the list goes unchecked.
        found.delete();
        known.delete();
        broken = 1'b0;
        cut    = 1'b0;
        chunk  = head;
        forever begin
          if (chunk >= expected.pool_size) begin
            report(pass, bin, 0, $sformatf("chunk %0d outside the pool of %0d chunks", chunk, expected.pool_size));
            broken = 1'b1;
            break;
          end
          if (chunk_used[chunk]) begin
            report(pass, bin, 0, $sformatf("chunk %0d used twice", chunk));
            broken = 1'b1;
            break;
          end
          chunk_used[chunk] = 1'b1;
          chunks_used++;
          if (chunk > highest_chunk)
            highest_chunk = chunk;

          for (int i = 0; i < ((chunk == tail) ? tail_word : CHUNK_DATA_WORDS); i++) begin
            address = (expected.pool_base + longint'(CHUNK_BYTES) * chunk + 8 * i) & ADDRESS_MASK;
            word    = l2.read_word(address);
            if (!l2.written(address) || ($isunknown(word) && !l2.undefined(address))) begin
              report(pass, bin, 0, $sformatf("chunk %0d word %0d at %h not written", chunk, i, address));
              broken = 1'b1;
              break;
            end
            found.push_back(word);
            known.push_back(!l2.undefined(address));
            if (l2.undefined(address))
              skipped_words++;
          end
          if (broken || chunk == tail)
            break;

          address = (expected.pool_base + longint'(CHUNK_BYTES) * chunk + 8 * CHUNK_DATA_WORDS) & ADDRESS_MASK;
          if (l2.undefined(address)) begin
            skipped_words++;
            cut = 1'b1;
            break;
          end
          link    = l2.read_word(address);
          if (!l2.written(address) || $isunknown(link) || link[63] !== 1'b1 || link[62:12] !== '0) begin
            report(pass, bin, 0, $sformatf("chunk %0d link word %h malformed", chunk, link));
            broken = 1'b1;
            break;
          end
          chunk = int'(link[11:0]);
        end
        if (broken) begin
          mismatches++;
          continue;
        end

        // Records in list order
        offsets.delete();
        offset = 0;
        for (int j = 0; j < records_expected; j++) begin
          offsets.push_back(offset);
          offset += expected.record_length[bin][j];
        end

        start         = 0;
        record        = 0;
        next_expected = 0;
        while (start < found.size()) begin
          // An undefined header takes the expected record's length
          if (known[start]) begin
            length = record_words_of(found[start]);
          end else if (!allow_drops && record < records_expected) begin
            length = expected.record_length[bin][record];
          end else begin
            skipped_words += found.size() - start;
            cut = 1'b1;
            break;
          end
          if (start + length > found.size()) begin
            if (cut)
              break;
            report(pass, bin, record, $sformatf("header %h needs %0d words, list ends after %0d",
                                                found[start], length, found.size() - start));
            mismatches++;
            break;
          end

          if (allow_drops) begin
            // Search forward, so that dropped records are skipped but order is kept
            matched = 1'b0;
            for (int j = next_expected; j < records_expected && !matched; j++) begin
              if (record_equal(expected, bin, j, offsets[j], found, known, start, length)) begin
                matched       = 1'b1;
                next_expected = j + 1;
              end
            end
            if (!matched) begin
              report(pass, bin, record, $sformatf("found %s, not a later expected record",
                                                  words_text(found, start, length)));
              mismatches++;
            end
          end else if (record >= records_expected) begin
            report(pass, bin, record, $sformatf("extra record %s", words_text(found, start, length)));
            mismatches++;
          end else if (!record_equal(expected, bin, record, offsets[record], found, known, start, length)) begin
            report(pass, bin, record, $sformatf("found %s expected %s",
                   words_text(found, start, length),
                   words_text(expected.bin_words[bin], offsets[record], expected.record_length[bin][record])));
            mismatches++;
          end

          start += length;
          record++;
        end

        if (cut)
          any_cut = 1'b1;
        if (!allow_drops && !cut && record < records_expected) begin
          report(pass, bin, record, $sformatf("list ends after %0d of %0d records", record, records_expected));
          mismatches++;
        end
      end

      // Without drops the allocator must have taken exactly chunks 0 to N-1
      if (!allow_drops && !any_cut && mismatches == 0) begin
        if (chunks_used != expected.chunks() || highest_chunk != chunks_used - 1) begin
          $display("MISMATCH pass %0d: %0d chunks used up to chunk %0d, expected chunks 0 to %0d",
                   pass, chunks_used, highest_chunk, expected.chunks() - 1);
          mismatches++;
        end
      end

      if (printed > MISMATCH_PRINT_LIMIT)
        $display("MISMATCH pass %0d: %0d more not shown", pass, printed - MISMATCH_PRINT_LIMIT);
      return mismatches;
    endfunction

    function string words_text(const ref logic [63:0] words[$], input int start, int length);
      string text;
      text = "";
      for (int i = 0; i < length; i++)
        text = {text, (i == 0) ? "" : " ", $sformatf("%h", words[start + i])};
      return text;
    endfunction

  endclass

endpackage
