// ============================================================================
// drain_profile.sv    Drainer state counts while every lane is loaded
// ============================================================================

// Bound into the drainer's readers and pointer pipes for the drain-rate
// analysis only. The bench itself never looks inside the design. Counts
// start at zero here, so the loaded test needs no baseline.
package drain_profile_pkg;

  function automatic bit lanes_loaded();
    for (int lane = 0; lane < 8; lane++) begin
      if (longint'(bin_probe_pkg::wbuf_write_count[lane]) - longint'(bin_probe_pkg::wbuf_read_count[lane]) < 20)
        return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage

module drain_profile_reader (
  input logic       axi_clk,
  input logic [3:0] state,
  input logic       ready,
  input logic       pop,
  input logic       beat_valid,
  input logic       beat_taken
);

  localparam int STATES = 9;

  string names [STATES] = '{"idle    ", "head    ", "tail    ", "allocate", "reserve ", "link    ", "body    ", "finish  ", "discard "};

  longint cycles;
  longint in_state [STATES];
  longint popped   [STATES];
  longint segments;
  longint beats;
  longint body_held;
  longint body_empty;
  logic [3:0] last_state;

  initial begin
    cycles     = 0;
    segments   = 0;
    beats      = 0;
    body_held  = 0;
    body_empty = 0;
    foreach (in_state[i]) begin
      in_state[i] = 0;
      popped[i]   = 0;
    end
  end

  always @(posedge axi_clk) begin
    last_state <= state;
    if (drain_profile_pkg::lanes_loaded() && state < STATES) begin
      cycles++;
      in_state[state]++;
      if (pop)
        popped[state]++;
      if (state == 4'd1 && last_state != 4'd1)
        segments++;
      if (beat_valid && beat_taken)
        beats++;
      if (state == 4'd6 && !pop) begin
        if (!ready)
          body_held++;
        else
          body_empty++;
      end
    end
  end

  final begin
    $display("PROFILE %m: %0d cycles, %0d segments, %0d beats from the reader (%0.2f cycles a segment)",
             cycles, segments, beats, (segments > 0) ? real'(cycles) / segments : 0.0);
    for (int s = 0; s < STATES; s++) begin
      if (in_state[s] > 0)
        $display("PROFILE %m: %s %7d cycles (%0.2f a segment), %7d words taken",
                 names[s], in_state[s], (segments > 0) ? real'(in_state[s]) / segments : 0.0, popped[s]);
    end
    $display("PROFILE %m: body without a word: %0d with ready low, %0d with ready high", body_held, body_empty);
  end

endmodule

module drain_profile_lists (
  input logic            axi_clk,
  input logic [1:0][1:0] pipe_state,
  input logic [1:0]      request_valid,
  input logic [1:0]      request_accept
);

  longint cycles;
  longint in_state [2][4];
  longint updates  [2];
  longint waiting  [2];

  initial begin
    cycles = 0;
    for (int p = 0; p < 2; p++) begin
      updates[p] = 0;
      waiting[p] = 0;
      for (int s = 0; s < 4; s++)
        in_state[p][s] = 0;
    end
  end

  always @(posedge axi_clk) begin
    if (drain_profile_pkg::lanes_loaded()) begin
      cycles++;
      for (int p = 0; p < 2; p++) begin
        in_state[p][pipe_state[p]]++;
        if (request_accept[p])
          updates[p]++;
        if (request_valid[p] && !request_accept[p])
          waiting[p]++;
      end
    end
  end

  final begin
    for (int p = 0; p < 2; p++)
      $display("PROFILE %m pipe %0d: %0d cycles, %0d updates, idle %0d read %0d wait %0d update %0d, request held %0d cycles",
               p, cycles, updates[p], in_state[p][0], in_state[p][1], in_state[p][2], in_state[p][3], waiting[p]);
  end

endmodule

bind bin_drainer_reader drain_profile_reader u_drain_profile (
  .axi_clk    (axi_clk),
  .state      (state),
  .ready      (ready),
  .pop        (pop),
  .beat_valid (beat_valid),
  .beat_taken (beat_taken)
);

bind bin_lists drain_profile_lists u_drain_profile (
  .axi_clk        (axi_clk),
  .pipe_state     (pipe_state),
  .request_valid  (request_valid),
  .request_accept (request_accept)
);
