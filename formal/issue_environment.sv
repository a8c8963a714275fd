// ============================================================================
// issue_environment.sv    Source and sweep assumptions around the issue stage
// ============================================================================

module issue_environment (
  input logic       axi_clk,
  input logic       axi_reset_n,
  input logic [1:0] beat_valid,
  input logic [1:0] beat_taken,
  input logic [1:0] single_valid,
  input logic [1:0] single_taken,
  input logic [1:0] single_link,
  input logic       table_valid,
  input logic       table_taken,
  input logic       done_valid,
  input logic       done_taken,
  input logic       held_valid,
  input logic [3:0] held_source,
  input logic       held_table,
  input logic       held_done,
  input logic       push
);

  logic       first = 1'b1;
  logic       reset_seen = 1'b0;
  logic       checked;
  logic       sweeping;
  // Declared as a net so that every read shares one free value. An undriven
  // variable reads as X, and the prover gave each read its own free value,
  // so the rule on the sweep start did not bind the sweep register.
  wire        sweep_next;
  logic [1:0] beat_held;
  logic [1:0] single_held;
  logic [1:0] link_held;
  logic       table_held;
  logic       done_held;

  // The table sweep of the lists, a free choice within its rules below
  always @(posedge axi_clk) begin
    first <= 1'b0;
    if (!axi_reset_n)
      reset_seen <= 1'b1;
    if (!axi_reset_n)
      sweeping <= 1'b0;
    else
      sweeping <= sweep_next;
  end

  always @* begin
    if (first)
      assume (!axi_reset_n);
  end

  assign checked = reset_seen && axi_reset_n && !first;

  // Sources hold a valid word until it is taken
  always @(posedge axi_clk) begin
    beat_held   <= beat_valid & ~beat_taken;
    single_held <= single_valid & ~single_taken;
    link_held   <= single_link;
    table_held  <= table_valid & ~table_taken;
    done_held   <= done_valid & ~done_taken;
  end

  always @* begin
    if (!first && axi_reset_n) begin
      for (int s = 0; s < 2; s++) begin
        if (beat_held[s])
          assume (beat_valid[s]);
        if (single_held[s]) begin
          assume (single_valid[s]);
          assume (single_link[s] == link_held[s]);
        end
      end
      if (table_held)
        assume (table_valid);
      if (done_held)
        assume (done_valid);
    end
  end

  // The sweep starts at the end marker, which is taken only with both
  // readers, the list pipes and the bursts idle. The readers are held while
  // it runs, and the done word follows it.
  always @* begin
    if (table_valid)
      assume (sweeping);
    if (!sweeping && sweep_next)
      assume (beat_valid == 2'd0 && single_valid == 2'd0 && !done_valid);
    if (sweeping) begin
      assume (beat_valid == 2'd0);
      assume (single_valid == 2'd0);
      assume (!done_valid);
    end
  end

  // Property of the RTL, and the steps that make it inductive
  always @* begin
    if (checked) begin
      table_alone: assert (!(push && !held_table) || !table_valid);
      held_beat: assert (!held_valid || ((held_source[1:0] & ~beat_valid) == 2'd0));
      held_single: assert (!held_valid || ((held_source[3:2] & ~single_valid) == 2'd0));
      held_done_valid: assert (!(held_valid && held_done) || done_valid);
      held_some: assert (!held_valid || held_source != 4'd0 || held_table || held_done);
    end
  end

`ifdef CHECK_REACH
  // Reach points from reset
  logic beat_pushed;

  always @(posedge axi_clk)
    beat_pushed <= checked && push && held_source[0];

  // A beat is still valid in its reader in the cycle that it is pushed, and
  // the sweep starts only with the readers idle, so the two never coincide.
  // The nearest case is a sweep that starts in the cycle after the push.
  always @* begin
    if (checked) begin
      table_pushed: cover (push && held_table);
      beat_then_table: cover (beat_pushed && sweep_next);
    end
  end
`endif

endmodule

bind bin_drainer_issue issue_environment u_environment (
  .axi_clk      (axi_clk),
  .axi_reset_n  (axi_reset_n),
  .beat_valid   (beat_valid),
  .beat_taken   (beat_taken),
  .single_valid (single_valid),
  .single_taken (single_taken),
  .single_link  (single_link),
  .table_valid  (table_valid),
  .table_taken  (table_taken),
  .done_valid   (done_valid),
  .done_taken   (done_taken),
  .held_valid   (held_valid),
  .held_source  (held_source),
  .held_table   (held_table),
  .held_done    (held_done),
  .push         (push)
);
