// ============================================================================
// tile_input.sv    Broadcast input register, packet FIFO, configuration
// ============================================================================

module tile_input #(
  parameter int DEPTH = 6
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  input  logic                bc_valid,
  input  logic [255:0]        bc_data,
  output logic                bc_credit,

  output logic                packet_valid,
  output logic [255:0]        packet,
  input  logic                packet_accept,
  input  logic                pattern_busy,

  output logic [4:0]          grid_last_x,
  output logic [3:0]          grid_last_y,
  output logic [127:0]        pattern
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  localparam logic [3:0] TYPE_GRID    = 4'd2;
  localparam logic [3:0] TYPE_PATTERN = 4'd3;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic         input_valid;
  logic [255:0] input_data;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= bc_valid;
  end

  // The data register loads only with a packet, and nothing reads it while
  // input_valid is low. The gates take bc_valid straight from the port, so
  // their enable has only the port budget's 40% of the period. Each gate
  // drives a quarter of the register, which keeps it low in the clock tree
  // and its clock close to the flops'.
  for (genvar part = 0; part < 4; part++) begin : g_input_part
    logic        part_clock;
    logic [63:0] stored;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (bc_valid || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (part_clock)
    );

    always_ff @(posedge part_clock) begin
      stored <= bc_data[64*part +: 64];
    end

    assign input_data[64*part +: 64] = stored;
  end

  // --------------------------------------------------------------------------
  // Packet FIFO
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0][255:0] entry_data;
  logic                    fifo_empty;
  logic                    head_valid;
  logic [255:0]            head;
  logic [3:0]              head_type;
  logic                    consume;
  logic                    write;
  logic                    read;

  assign fifo_empty = (count == '0);
  assign head_valid = !fifo_empty || input_valid;
  always_comb begin
    head = input_data;
    if (!fifo_empty) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_index == INDEX_BITS'(i))
          head = entry_data[i];
      end
    end
  end

  assign head_type  = head[3:0];

  // Grid and pattern packets stop here. A pattern packet waits while setup
  // reads the pattern, so that it applies to later primitives only.
  always_comb begin
    consume = 1'b0;
    if (head_valid) begin
      if (head_type == TYPE_GRID)
        consume = 1'b1;
      else if (head_type == TYPE_PATTERN)
        consume = !pattern_busy;
      else
        consume = packet_accept;
    end
  end

  assign packet_valid = head_valid && (head_type != TYPE_GRID) && (head_type != TYPE_PATTERN);
  assign packet       = head;

  // The input register bypasses an empty FIFO. Every valid input is written
  // to the entry at the write index, which moves on only if the packet stays,
  // so the entry gates do not wait for the decode.
  assign write = input_valid && !(fifo_empty && consume);
  assign read  = consume && !fifo_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (read)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [255:0] stored;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((input_valid && (write_index == INDEX_BITS'(i))) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= input_data;
    end

    assign entry_data[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n)
      bc_credit <= 1'b0;
    else
      bc_credit <= consume;
  end

  // --------------------------------------------------------------------------
  // Grid and pattern registers
  // --------------------------------------------------------------------------
  logic grid_load;
  logic grid_clock;
  logic pattern_load;
  logic pattern_clock;

  assign grid_load    = consume && (head_type == TYPE_GRID);
  assign pattern_load = consume && (head_type == TYPE_PATTERN);

  cell_clock_gate u_grid_gate (
    .clock       (core_clk),
    .enable      (grid_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (grid_clock)
  );

  always_ff @(posedge grid_clock) begin
    if (!core_rst_n) begin
      grid_last_x <= 5'd31;
      grid_last_y <= 4'd15;
    end else begin
      grid_last_x <= head[8:4];
      grid_last_y <= head[12:9];
    end
  end

  cell_clock_gate u_pattern_gate (
    .clock       (core_clk),
    .enable      (pattern_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (pattern_clock)
  );

  always_ff @(posedge pattern_clock) begin
    if (!core_rst_n)
      pattern <= {32{4'b1010}};
    else
      pattern <= head[131:4];
  end

endmodule
