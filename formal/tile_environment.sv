// ============================================================================
// tile_environment.sv    Column invariants of setup, walk and packer
// ============================================================================

module tile_clocking (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en
);

  logic first = 1'b1;

  // Reset until the first clock edge
  always @(posedge core_clk) begin
    first <= 1'b0;
  end

  // Functional mode, the scan enable held low
  always @* begin
    if (first)
      assume (!core_rst_n);
    assume (!scan_en);
  end

endmodule

module setup_columns (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic [2:0] tile_id,
  input logic       packet_valid,
  input logic       is_primitive,
  input logic [5:0] owned_first_x,
  input logic [4:0] clamped_last_x,
  input logic [4:0] range_last_x,
  input logic [4:0] grid_last_x,
  input logic       setup_ready,
  input logic       free,
  input logic [4:0] first_x
);

  logic       reset_seen = 1'b0;
  logic [2:0] instance_tile_id;
  logic [4:0] flipped_grid_last_x;
  logic [4:0] flipped_last_x;

  tile_clocking u_clocking (.core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (scan_en));

  assign flipped_grid_last_x = grid_last_x ^ 5'd1;
  assign flipped_last_x      = (range_last_x > flipped_grid_last_x) ? flipped_grid_last_x : range_last_x;

  // The tile number is a constant of the instance: a register that starts
  // at any value and keeps it
  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
    instance_tile_id <= instance_tile_id;
  end

  // Checked in reset as well, because the clock is free and a reset can end
  // between two edges
  always @* begin
    assume (tile_id == instance_tile_id);
    if (reset_seen) begin
      owned_column: assert (!(packet_valid && is_primitive) || owned_first_x[1:0] == tile_id[1:0]);
      even_ownership: assert (!(packet_valid && is_primitive && !tile_id[0])
        || (owned_first_x <= {1'b0, clamped_last_x}) == (owned_first_x <= {1'b0, flipped_last_x}));
      first_column: assert (!setup_ready || first_x[1:0] == tile_id[1:0]);
      held_column: assert (free || first_x[1:0] == tile_id[1:0]);
    end
`ifdef CHECK_REACH
    owned_reached: cover (reset_seen && setup_ready && tile_id == 3'd2);
`endif
  end

endmodule

module walk_columns (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       valid,
  input logic [4:0] bin_x,
  input logic [4:0] restart_x
);

  logic reset_seen = 1'b0;

  tile_clocking u_clocking (.core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (scan_en));

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  always @* begin
    if (reset_seen) begin
      walk_column: assert (!valid || bin_x[1:0] == restart_x[1:0]);
    end
`ifdef CHECK_REACH
    walk_reached: cover (reset_seen && valid && bin_x != restart_x);
`endif
  end

endmodule

module pack_columns (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic [1:0] state,
  input logic       trailer_pop,
  input logic [4:0] bin_x,
  input logic [4:0] restart_x
);

  logic reset_seen = 1'b0;

  tile_clocking u_clocking (.core_clk (core_clk), .core_rst_n (core_rst_n), .scan_en (scan_en));

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  always @* begin
    if (reset_seen) begin
      pack_column: assert (!trailer_pop || bin_x[1:0] == restart_x[1:0]);
      segment_column: assert (!(state == 2'd1 || state == 2'd2) || bin_x[1:0] == restart_x[1:0]);
    end
`ifdef CHECK_REACH
    pack_reached: cover (reset_seen && trailer_pop && bin_x != restart_x);
`endif
  end

endmodule

`ifdef CHECK_SETUP
bind tile_setup setup_columns u_columns (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .scan_en        (scan_en),
  .tile_id        (tile_id),
  .packet_valid   (packet_valid),
  .is_primitive   (is_primitive),
  .owned_first_x  (owned_first_x),
  .clamped_last_x (clamped_last_x),
  .range_last_x   (range_last_x),
  .grid_last_x    (grid_last_x),
  .setup_ready    (setup_ready),
  .free           (free),
  .first_x        (first_x)
);
`endif

`ifdef CHECK_WALK
bind tile_stepper walk_columns u_columns (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .valid      (valid),
  .bin_x      (bin_x),
  .restart_x  (restart_x)
);
`endif

`ifdef CHECK_PACK
bind tile_packer pack_columns u_columns (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .scan_en     (scan_en),
  .state       (state),
  .trailer_pop (trailer_pop),
  .bin_x       (bin_x),
  .restart_x   (restart_x)
);
`endif
