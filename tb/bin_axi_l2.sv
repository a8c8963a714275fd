// ============================================================================
// bin_axi_l2.sv    AXI4 write slave and L2 memory model
// ============================================================================

module bin_axi_l2 (
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import bin_tb_pkg::*;

  typedef struct {
    longint unsigned address;
    int              beats;
    int              received;
    logic [1:0]      response;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    longint unsigned address;
    int              beats;
    logic [1:0]      response;
    longint          due;
  } answer_t;

  burst_t  bursts  [$];
  beat_t   beats   [$];
  answer_t answers [$];

  longint  cycle = 0;

  // Slow L2, off by default: +l2_w_every=N offers W ready in at most one
  // fabric cycle of N, whatever the test sets
  int      w_every = 1;

  initial begin
    void'($value$plusargs("l2_w_every=%d", w_every));
    if (w_every < 1)
      w_every = 1;
  end

  // Previous cycle, for the handshake rules
  logic         aw_waiting;
  logic [39:0]  aw_last_address;
  logic [7:0]   aw_last_length;
  logic         w_waiting;
  logic [255:0] w_last_data;
  logic [31:0]  w_last_strobe;
  logic         w_last_last;

  // --------------------------------------------------------------------------
  // Address channel checks
  // --------------------------------------------------------------------------

  function automatic void check_address();
    longint unsigned address;
    int              beats_in_burst;

    address        = longint'(awaddr);
    beats_in_burst = int'(awlen) + 1;
    if (awid !== 4'd0)
      fail($sformatf("AW at %h: awid %0d, expected 0", awaddr, awid));
    if (awsize !== 3'd5)
      fail($sformatf("AW at %h: awsize %0d, expected 5", awaddr, awsize));
    if (awburst !== 2'd1)
      fail($sformatf("AW at %h: awburst %0d, expected INCR", awaddr, awburst));
    if (awlock !== 1'b0 || awcache !== 4'b0010 || awprot !== 3'd0 || awqos !== 4'd0)
      fail($sformatf("AW at %h: lock %b cache %b prot %b qos %b, expected 0 0010 0 0",
                     awaddr, awlock, awcache, awprot, awqos));
    if (address[4:0] != 5'd0)
      fail($sformatf("AW at %h: not 32-byte aligned", awaddr));
    if ((address % 512) + 32 * longint'(beats_in_burst) > 512)
      fail($sformatf("AW at %h, %0d beats: crosses a 512-byte boundary", awaddr, beats_in_burst));
    l2_address(address, beats_in_burst);
  endfunction

  // --------------------------------------------------------------------------
  // Beats into memory
  // --------------------------------------------------------------------------

  // Into the oldest burst still short of beats
  function automatic void store_beat(beat_t beat);
    longint unsigned beat_address;
    logic [7:0]      lane_strobe;

    beat_address = bursts[0].address + 32 * longint'(bursts[0].received);
    if (beat.last !== (bursts[0].received == bursts[0].beats - 1))
      fail($sformatf("W beat %0d of the %0d-beat burst at %h: wlast %b",
                     bursts[0].received, bursts[0].beats, bursts[0].address, beat.last));
    for (int word = 0; word < 4; word++) begin
      lane_strobe = beat.strobe[8*word +: 8];
      if (lane_strobe === 8'hff) begin
        if ($isunknown(beat.data[64*word +: 64]))
          fail($sformatf("W data %h at %h is unknown", beat.data[64*word +: 64], beat_address + 8 * word));
        l2_write(beat_address + 8 * longint'(word), beat.data[64*word +: 64], bursts[0].response == 2'b00);
      end else if (lane_strobe !== 8'h00) begin
        fail($sformatf("W strobe %h at %h is not whole 8-byte words", beat.strobe, beat_address));
      end
    end
    bursts[0].received++;
  endfunction

  // --------------------------------------------------------------------------
  // Slave
  // --------------------------------------------------------------------------

  always @(posedge axi_clk) begin
    beat_t   beat;
    answer_t answer;
    burst_t  burst;

    cycle++;

    if (!axi_rst_n) begin
      // The shared reset abandons every transaction on both sides
      bursts.delete();
      beats.delete();
      answers.delete();
      awready      <= 1'b0;
      wready       <= 1'b0;
      bvalid       <= 1'b0;
      bid          <= 4'd0;
      bresp        <= 2'b00;
      aw_waiting   <= 1'b0;
      w_waiting    <= 1'b0;
      bursts_open   = 0;
    end else begin
      // Fixed address-channel fields hold in every cycle, valid or not
      if (awid !== 4'd0 || awsize !== 3'd5 || awburst !== 2'd1 || awlock !== 1'b0 ||
          awcache !== 4'b0010 || awprot !== 3'd0 || awqos !== 4'd0)
        fail($sformatf("AW fixed fields: id %h size %h burst %h lock %b cache %b prot %h qos %h",
                       awid, awsize, awburst, awlock, awcache, awprot, awqos));

      // Valid held with stable payload until ready
      if (aw_waiting) begin
        if (awvalid !== 1'b1)
          fail($sformatf("awvalid fell at %h before awready", aw_last_address));
        else if (awaddr !== aw_last_address || awlen !== aw_last_length)
          fail($sformatf("AW payload changed while waiting (%h len %0d to %h len %0d)",
                         aw_last_address, aw_last_length, awaddr, awlen));
      end
      if (w_waiting) begin
        if (wvalid !== 1'b1)
          fail("wvalid fell before wready");
        else if (wdata !== w_last_data || wstrb !== w_last_strobe || wlast !== w_last_last)
          fail("W payload changed while waiting for wready");
      end
      aw_waiting      <= (awvalid === 1'b1) && !awready;
      aw_last_address <= awaddr;
      aw_last_length  <= awlen;
      w_waiting       <= (wvalid === 1'b1) && !wready;
      w_last_data     <= wdata;
      w_last_strobe   <= wstrb;
      w_last_last     <= wlast;

      // Address handshake
      if (awvalid === 1'b1 && awready) begin
        check_address();
        burst.address  = longint'(awaddr);
        burst.beats    = int'(awlen) + 1;
        burst.received = 0;
        burst.response = (bursts_accepted == error_burst) ? 2'b10 : 2'b00;
        if (burst.response != 2'b00)
          $display("L2: SLVERR on burst %0d at %h", bursts_accepted, awaddr);
        bursts.push_back(burst);
        bursts_accepted++;
        bursts_open++;
      end

      // Data handshake
      if (wvalid === 1'b1 && wready) begin
        beat.data   = wdata;
        beat.strobe = wstrb;
        beat.last   = wlast;
        beats.push_back(beat);
        beats_accepted++;
      end

      // Beats meet their burst, which may arrive after its data
      while (beats.size() > 0 && bursts.size() > 0) begin
        beat = beats.pop_front();
        store_beat(beat);
        if (bursts[0].received == bursts[0].beats) begin
          answer.address  = bursts[0].address;
          answer.beats    = bursts[0].beats;
          answer.response = bursts[0].response;
          answer.due      = cycle + memory_range(0, b_delay_max);
          answers.push_back(answer);
          void'(bursts.pop_front());
        end
      end
      // Response channel
      if (bvalid && bready === 1'b1) begin
        answer = answers.pop_front();
        l2_response(answer.address, answer.beats, answer.response);
        responses_sent++;
        bursts_open--;
      end
      if (!(bvalid && bready !== 1'b1)) begin
        if (answers.size() > 0 && answers[0].due <= cycle) begin
          bvalid <= 1'b1;
          bid    <= 4'd0;
          bresp  <= answers[0].response;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Ready for the next cycle
      awready <= !aw_hold && (memory_range(1, 100) <= aw_ready_percent);
      wready  <= !w_hold && (memory_range(1, 100) <= w_ready_percent) && (cycle % w_every == 0);
    end
  end

endmodule
