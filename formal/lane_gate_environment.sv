// ============================================================================
// lane_gate_environment.sv    Setup beside its copy without the lane reset term
// ============================================================================

module lane_gate_miter #(
  parameter int GROUP_ROWS = 4,
  parameter int JOB_BITS   = 49
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [2:0]   tile_id,
  input logic         packet_valid,
  input logic [255:0] packet,
  input logic [4:0]   grid_last_x,
  input logic [3:0]   grid_last_y,
  input logic [127:0] pattern,
  input logic         job_ready,
  input logic         setup_take
);

  // Edges whose origin, lanes and staged offsets are compared, one bit each.
  // A task may take one edge only, because the edges share no register.
`ifndef LANE_GATE_EDGES
  `define LANE_GATE_EDGES 3'b111
`endif
  localparam logic [2:0] EDGES = `LANE_GATE_EDGES;

  // ==========================================================================
  // Both designs on the same inputs
  // ==========================================================================

  typedef struct packed {
    logic                packet_accept;
    logic                pattern_busy;
    logic                job_valid;
    logic                job_offer;
    logic [JOB_BITS-1:0] job;
    logic                setup_ready;
    logic [2:0][23:0]    coef_a;
    logic [2:0][23:0]    coef_b;
    logic [4:0]          first_x;
    logic [3:0]          first_y;
    logic [4:0]          last_x;
    logic [3:0]          last_y;
  } control_t;

  control_t                              original_control;
  control_t                              mutant_control;
  logic [2:0][39:0]                      original_origin;
  logic [2:0][39:0]                      mutant_origin;
  logic [2:0][GROUP_ROWS-1:0][7:0][29:0] original_offsets;
  logic [2:0][GROUP_ROWS-1:0][7:0][29:0] mutant_offsets;

  tile_setup #(
    .GROUP_ROWS (GROUP_ROWS),
    .JOB_BITS   (JOB_BITS)
  ) u_original (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .tile_id       (tile_id),
    .packet_valid  (packet_valid),
    .packet        (packet),
    .packet_accept (original_control.packet_accept),
    .grid_last_x   (grid_last_x),
    .grid_last_y   (grid_last_y),
    .pattern       (pattern),
    .pattern_busy  (original_control.pattern_busy),
    .job_valid     (original_control.job_valid),
    .job_offer     (original_control.job_offer),
    .job           (original_control.job),
    .job_ready     (job_ready),
    .setup_ready   (original_control.setup_ready),
    .setup_take    (setup_take),
    .first_origin  (original_origin),
    .coef_a        (original_control.coef_a),
    .coef_b        (original_control.coef_b),
    .first_x       (original_control.first_x),
    .first_y       (original_control.first_y),
    .last_x        (original_control.last_x),
    .last_y        (original_control.last_y),
    .offsets       (original_offsets)
  );

  tile_setup_mutant #(
    .GROUP_ROWS (GROUP_ROWS),
    .JOB_BITS   (JOB_BITS)
  ) u_mutant (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .tile_id       (tile_id),
    .packet_valid  (packet_valid),
    .packet        (packet),
    .packet_accept (mutant_control.packet_accept),
    .grid_last_x   (grid_last_x),
    .grid_last_y   (grid_last_y),
    .pattern       (pattern),
    .pattern_busy  (mutant_control.pattern_busy),
    .job_valid     (mutant_control.job_valid),
    .job_offer     (mutant_control.job_offer),
    .job           (mutant_control.job),
    .job_ready     (job_ready),
    .setup_ready   (mutant_control.setup_ready),
    .setup_take    (setup_take),
    .first_origin  (mutant_origin),
    .coef_a        (mutant_control.coef_a),
    .coef_b        (mutant_control.coef_b),
    .first_x       (mutant_control.first_x),
    .first_y       (mutant_control.first_y),
    .last_x        (mutant_control.last_x),
    .last_y        (mutant_control.last_y),
    .offsets       (mutant_offsets)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The stepper and the evaluators take the origin and the offsets with
  // setup_take, which needs setup_ready, so those two are compared per edge
  // below and only while setup_ready is high.

  always @* begin
    same_control: assert (original_control == mutant_control);
`ifdef CHECK_REACH
    ready_reached: cover (original_control.setup_ready && original_origin != 40'd0);
`endif
  end

  // ==========================================================================
  // Registers behind the outputs
  // ==========================================================================
  // The lanes load from the packet and the pattern alone whenever a free
  // slot sees a packet, which every primitive passes through, so the two
  // designs agree in them from the load to the next free slot. Column dx is
  // staged at step dx of the slot. With these assertions the output checks
  // are inductive in one step.

  logic original_free;
  logic original_busy;
  logic original_ready;

  assign original_free  = u_original.free;
  assign original_busy  = u_original.busy;
  assign original_ready = original_control.setup_ready;

  always @* begin
    same_sequence: assert (u_original.slot_state == u_mutant.slot_state && u_original.step == u_mutant.step);
  end

  for (genvar e = 0; e < 3; e++) begin : g_edge
    always @* begin
      same_terms: assert (u_original.g_edge[e].constant == u_mutant.g_edge[e].constant
        && u_original.g_edge[e].triple_a == u_mutant.g_edge[e].triple_a
        && u_original.g_edge[e].triple_b == u_mutant.g_edge[e].triple_b);
      if (!original_free)
        same_origin_lane: assert (u_original.g_edge[e].origin == u_mutant.g_edge[e].origin);
      if (original_ready)
        same_origin: assert (original_origin[e] == mutant_origin[e]);
      if (original_ready && EDGES[e])
        same_offsets: assert (original_offsets[e] == mutant_offsets[e]);
    end

    for (genvar q = 0; q < GROUP_ROWS; q++) begin : g_lane
      always @* begin
        if (!original_free)
          same_lane: assert (u_original.g_edge[e].g_lane[q].partial == u_mutant.g_edge[e].g_lane[q].partial
            && u_original.g_edge[e].g_lane[q].sample_offset == u_mutant.g_edge[e].g_lane[q].sample_offset);
      end

      for (genvar dx = 0; dx < 8; dx++) begin : g_column
        always @* begin
          if (EDGES[e] && (original_ready || (original_busy && u_original.step > 3'(dx))))
            same_staged: assert (u_original.g_edge[e].g_lane[q].g_column[dx].staged
              == u_mutant.g_edge[e].g_lane[q].g_column[dx].staged);
        end
      end
    end
  end

endmodule
