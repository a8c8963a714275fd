// ============================================================================
// bin_drainer_stage.sv    AXI write path stage in the middle channel
// ============================================================================

module bin_drainer_stage (
  input  logic         axi_clk,
  input  logic         axi_reset_n,
  input  logic         scan_en,

  // Issue, in the hub
  input  logic         offer_valid,
  input  logic [39:5]  offer_addr,
  input  logic [255:0] offer_data,
  input  logic [3:0]   offer_lanes,
  output logic         offer_room,
  output logic         response_fire,
  output logic         response_error,

  // Register slice, in the strip
  output logic         slice_valid,
  output logic [39:5]  slice_addr,
  output logic [255:0] slice_data,
  output logic [3:0]   slice_lanes,
  input  logic         slice_room,
  input  logic         slice_response_fire,
  input  logic         slice_response_error
);

  // ==========================================================================
  // Beats north
  // ==========================================================================

  // Each hop of the arm carries flop outputs only. The issue reads the skid
  // flag here as its room and the slice's skid flags come back as
  // slice_room, so both ends of a hop work out the same transfer from
  // registers and no ready crosses the arm.
  logic         skid_valid;
  logic [39:5]  skid_addr;
  logic [255:0] skid_data;
  logic [3:0]   skid_lanes;
  logic         accept;
  logic         main_free;

  assign offer_room = ~skid_valid;
  assign accept     = offer_valid & ~skid_valid;
  assign main_free  = ~slice_valid | slice_room;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      slice_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (main_free) begin
      slice_valid <= skid_valid | accept;
      skid_valid  <= 1'b0;
    end else if (accept) begin
      skid_valid  <= 1'b1;
    end
  end

  // The data registers load through clock gates rather than 300 enable
  // muxes each, and only with a beat. The main register loads exactly when
  // slice_valid is set, and the skid copies every beat accepted.
  logic main_load;
  logic main_clock;
  logic skid_clock;

  assign main_load = main_free & (skid_valid | offer_valid);

  cell_clock_gate u_main_gate (
    .clock       (axi_clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clock (main_clock)
  );

  cell_clock_gate u_skid_gate (
    .clock       (axi_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    slice_addr  <= skid_valid ? skid_addr : offer_addr;
    slice_data  <= skid_valid ? skid_data : offer_data;
    slice_lanes <= skid_valid ? skid_lanes : offer_lanes;
  end

  always_ff @(posedge skid_clock) begin
    skid_addr  <= offer_addr;
    skid_data  <= offer_data;
    skid_lanes <= offer_lanes;
  end

  // ==========================================================================
  // Responses south
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      response_fire  <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_fire  <= slice_response_fire;
      response_error <= slice_response_error;
    end
  end

endmodule
