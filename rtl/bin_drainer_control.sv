// ============================================================================
// bin_drainer_control.sv    Markers, pass state and done word
// ============================================================================

module bin_drainer_control (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        fabric_hold,
  input  logic        fabric_abort,

  // Markers at the lane heads
  input  logic [7:0]  marker_seen,
  input  logic [3:0]  marker_type,
  input  logic [43:0] marker_fields,
  output logic        marker_pop,

  // State of the fabric side
  input  logic        quiet,
  input  logic        outstanding_zero,
  input  logic        table_running,
  input  logic        overflow,
  input  logic        pool_used_up,
  input  logic [11:0] chunks_taken,
  input  logic        response_error,
  output logic        busy,

  // Pass
  output logic        in_pass,
  output logic [30:0] pool_base,
  output logic [18:0] pool_base_carry,
  output logic [27:0] table_base,
  output logic        pass_start,
  output logic [12:0] pass_pool_size,
  output logic        dump_start,

  // Done word
  output logic        done_valid,
  output logic [63:0] done_word,
  input  logic        done_taken
);

  localparam logic [3:0] MARKER_POOL  = 4'd4;
  localparam logic [3:0] MARKER_TABLE = 4'd5;
  localparam logic [3:0] MARKER_START = 4'd6;
  localparam logic [3:0] MARKER_END   = 4'd7;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_TABLE,
    CONTROL_TABLE_RESPONSES,
    CONTROL_DONE,
    CONTROL_DONE_RESPONSE
  } control_state_t;

  control_state_t state;
  logic [30:0]    staged_pool_base;
  logic [12:0]    staged_pool_size;
  logic [27:0]    staged_table_base;
  logic [15:0]    pass_number;
  logic           error;
  logic           marker_ready;
  logic [12:0]    marker_pool_size;

  assign marker_ready     = (&marker_seen) & quiet & ~fabric_hold & ~marker_pop & (state == CONTROL_IDLE);
  assign marker_pool_size = (marker_fields[43] & (marker_fields[42:31] != 12'd0)) ? 13'd4096 : marker_fields[43:31];

  assign pass_pool_size = staged_pool_size;
  assign busy           = (state != CONTROL_IDLE) | marker_pop;
  // No chunk is taken from the end marker to the next start, so the pool
  // fields (bits [30:18]) are steady while the done word waits.
  assign done_word      = {33'd0, chunks_taken, pool_used_up, error, overflow, pass_number};

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      state             <= CONTROL_IDLE;
      staged_pool_base  <= 31'd0;
      staged_pool_size  <= 13'd4096;
      staged_table_base <= 28'd0;
      pool_base         <= 31'd0;
      pool_base_carry   <= 19'd1;
      table_base        <= 28'd0;
      in_pass           <= 1'b0;
      pass_number       <= 16'd1;
      error             <= 1'b0;
      marker_pop        <= 1'b0;
      pass_start        <= 1'b0;
      dump_start        <= 1'b0;
      done_valid        <= 1'b0;
    end else if (fabric_abort) begin
      // An abort keeps the pass count
      state             <= CONTROL_IDLE;
      staged_pool_base  <= 31'd0;
      staged_pool_size  <= 13'd4096;
      staged_table_base <= 28'd0;
      in_pass           <= 1'b0;
      marker_pop        <= 1'b0;
      pass_start        <= 1'b0;
      dump_start        <= 1'b0;
      done_valid        <= 1'b0;
    end else begin
      marker_pop <= 1'b0;
      pass_start <= 1'b0;
      dump_start <= 1'b0;
      if (response_error) begin
        error <= 1'b1;
      end

      case (state)
        CONTROL_IDLE: begin
          if (marker_ready) begin
            marker_pop <= 1'b1;
            case (marker_type)
              MARKER_POOL: begin
                staged_pool_base <= marker_fields[30:0];
                staged_pool_size <= marker_pool_size;
              end
              MARKER_TABLE: begin
                staged_table_base <= marker_fields[27:0];
              end
              MARKER_START: begin
                if (!in_pass) begin
                  in_pass         <= 1'b1;
                  pool_base       <= staged_pool_base;
                  pool_base_carry <= staged_pool_base[30:12] + 19'd1;
                  table_base      <= staged_table_base;
                  pass_start      <= 1'b1;
                  error           <= 1'b0;
                end
              end
              MARKER_END: begin
                // The end marker stays at the lane heads until the done
                // word is answered, so no later record overtakes it
                if (in_pass) begin
                  marker_pop <= 1'b0;
                  dump_start <= 1'b1;
                  state      <= CONTROL_TABLE;
                end
              end
              default: begin
              end
            endcase
          end
        end

        CONTROL_TABLE: begin
          if (!table_running && !dump_start) begin
            state <= CONTROL_TABLE_RESPONSES;
          end
        end

        CONTROL_TABLE_RESPONSES: begin
          if (outstanding_zero) begin
            done_valid <= 1'b1;
            state      <= CONTROL_DONE;
          end
        end

        CONTROL_DONE: begin
          if (done_taken) begin
            done_valid <= 1'b0;
            state      <= CONTROL_DONE_RESPONSE;
          end
        end

        default: begin
          if (outstanding_zero && !done_valid) begin
            pass_number <= pass_number + 16'd1;
            in_pass     <= 1'b0;
            marker_pop  <= 1'b1;
            state       <= CONTROL_IDLE;
          end
        end
      endcase
    end
  end

endmodule
