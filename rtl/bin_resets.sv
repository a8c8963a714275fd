// ============================================================================
// bin_resets.sv    Reset synchronizers, distribution and pointer-clear handshake
// ============================================================================

module bin_resets (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic scan_mode,

  // Core side
  output logic       port_reset_n,
  output logic       core_reset_n,
  output logic [3:0] tile_reset_n,
  output logic       pointer_reset_n,
  output logic       core_ready,

  // Fabric side
  output logic axi_reset_n,
  output logic read_reset_n,
  output logic fabric_hold,
  output logic fabric_abort,
  input  logic fabric_idle
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_port_sync;
  logic fabric_in_core_sync;
  logic axi_port_sync;
  logic core_port_reset_n;
  logic fabric_reset_core_n;
  logic port_synced_n;
  logic hub_reset_n;

  cell_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (core_rst_n),
    .q       (core_port_sync)
  );

  cell_sync #(.WIDTH(1)) u_fabric_reset_core_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (axi_rst_n),
    .q       (fabric_in_core_sync)
  );

  cell_sync #(.WIDTH(1)) u_axi_reset_sync (
    .clk     (axi_clk),
    .reset_n (1'b1),
    .d       (axi_rst_n),
    .q       (axi_port_sync)
  );

  // Test modes take the reset ports directly
  cell_test_mux u_core_port_bypass (
    .test_mode  (scan_mode),
    .test_value (core_rst_n),
    .value      (core_port_sync),
    .selected   (core_port_reset_n)
  );

  cell_test_mux u_fabric_core_bypass (
    .test_mode  (scan_mode),
    .test_value (axi_rst_n),
    .value      (fabric_in_core_sync),
    .selected   (fabric_reset_core_n)
  );

  cell_test_mux u_axi_port_bypass (
    .test_mode  (scan_mode),
    .test_value (axi_rst_n),
    .value      (axi_port_sync),
    .selected   (axi_reset_n)
  );

  assign port_synced_n = core_port_reset_n & fabric_reset_core_n;

  // ==========================================================================
  // Core reset distribution
  // ==========================================================================

  // The tiles' port registers need 290 ps of setup on their reset, so it
  // reaches each row of two tiles through a hub register and a register in
  // the channel under the row. The hub's core logic takes two registers as
  // well, so every core_clk register leaves reset in the same cycle and no
  // credit pulse meets a tile still in reset.
  always_ff @(posedge core_clk) begin
    hub_reset_n  <= port_synced_n;
    core_reset_n <= hub_reset_n;
    tile_reset_n <= {4{hub_reset_n}};
  end

  // prim_ready is masked from the first synchronized cycle of a reset until
  // the distributed reset has cleared the ready register. A reset of two
  // cycles otherwise ends its mask before ready is cleared.
  assign port_reset_n = port_synced_n & hub_reset_n & core_reset_n;

  // ==========================================================================
  // Core side of the pointer-clear handshake
  // ==========================================================================

  typedef enum logic [2:0] {
    CORE_WAIT,
    CORE_REQUEST,
    CORE_CLEAR,
    CORE_SETTLE,
    CORE_RELEASE,
    CORE_READY
  } core_state_t;

  core_state_t core_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        write_clear;

  cell_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (core_clk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // A core reset keeps a pending request up, and raises a new one while
  // still in reset once the previous acknowledge has fallen, so that an
  // answer to an earlier request is never taken for it. A fabric reset
  // restarts both sides, and it clears the request.
  // The request falls one cycle after the write pointers are cleared, so
  // their Gray codes have reached zero on the fabric side by the time it
  // sees the request fall.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_clear <= 1'b0;
      core_ready  <= 1'b0;
      if (!fabric_reset_core_n) begin
        core_state <= CORE_WAIT;
        request    <= 1'b0;
      end else if (request || !acknowledge_sync) begin
        core_state <= CORE_REQUEST;
        request    <= 1'b1;
      end else begin
        core_state <= CORE_WAIT;
      end
    end else begin
      case (core_state)
        CORE_WAIT: begin
          if (!acknowledge_sync) begin
            core_state <= CORE_REQUEST;
            request    <= 1'b1;
          end
        end
        CORE_REQUEST: begin
          if (acknowledge_sync) begin
            core_state  <= CORE_CLEAR;
            write_clear <= 1'b1;
          end
        end
        CORE_CLEAR: begin
          core_state  <= CORE_SETTLE;
          write_clear <= 1'b0;
        end
        CORE_SETTLE: begin
          core_state <= CORE_RELEASE;
          request    <= 1'b0;
        end
        CORE_RELEASE: begin
          if (!acknowledge_sync) begin
            core_state <= CORE_READY;
            core_ready <= 1'b1;
          end
        end
        // Ready
        default: begin
        end
      endcase
    end
  end

  assign pointer_reset_n = fabric_reset_core_n & ~write_clear;

  // ==========================================================================
  // Fabric side of the pointer-clear handshake
  // ==========================================================================

  typedef enum logic [2:0] {
    FABRIC_RUN,
    FABRIC_HOLD,
    FABRIC_DRAIN,
    FABRIC_ABORT,
    FABRIC_FLUSH,
    FABRIC_ACKNOWLEDGE
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          request_sync;
  logic          read_clear;

  cell_sync #(.WIDTH(1)) u_request_sync (
    .clk     (axi_clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_sync)
  );

  // A fabric reset starts in FABRIC_FLUSH, where the drainer clears the
  // pointer SRAMs by itself. The acknowledge also waits for the request, in
  // case the core side has not yet seen the same fabric reset.
  // fabric_idle is registered, and a reader may still start a segment at
  // the edge where the hold rises. FABRIC_HOLD lets one idle sample pass,
  // so that the drain judges only samples taken under the hold.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      fabric_state <= FABRIC_FLUSH;
      fabric_hold  <= 1'b1;
      fabric_abort <= 1'b0;
      read_clear   <= 1'b1;
      acknowledge  <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_RUN: begin
          if (request_sync) begin
            fabric_state <= FABRIC_HOLD;
            fabric_hold  <= 1'b1;
          end
        end
        FABRIC_HOLD: begin
          fabric_state <= FABRIC_DRAIN;
        end
        FABRIC_DRAIN: begin
          if (fabric_idle) begin
            fabric_state <= FABRIC_ABORT;
            fabric_abort <= 1'b1;
            read_clear   <= 1'b1;
          end
        end
        FABRIC_ABORT: begin
          fabric_state <= FABRIC_FLUSH;
          fabric_abort <= 1'b0;
        end
        FABRIC_FLUSH: begin
          if (fabric_idle && request_sync) begin
            fabric_state <= FABRIC_ACKNOWLEDGE;
            acknowledge  <= 1'b1;
          end
        end
        // Acknowledge
        default: begin
          if (!request_sync) begin
            fabric_state <= FABRIC_RUN;
            fabric_hold  <= 1'b0;
            read_clear   <= 1'b0;
            acknowledge  <= 1'b0;
          end
        end
      endcase
    end
  end

  // The read sides stay cleared from the abort until the request falls, so
  // they never follow the write pointers' jump back to zero.
  assign read_reset_n = axi_reset_n & ~read_clear;

endmodule
