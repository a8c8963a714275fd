// ============================================================================
// bin_done_lanes.sv    Check of the closed lanes of done-word beats
// ============================================================================

module bin_done_lanes (
  input logic         core_clk,
  input logic         axi_clk,
  input logic         core_rst_n,
  input logic         axi_rst_n,
  input logic         prim_valid,
  input logic         prim_ready,
  input logic [255:0] prim_data,
  input logic [39:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [255:0] m_axi_wdata,
  input logic [31:0]  m_axi_wstrb,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready
);

  // ==========================================================================
  // Done-word addresses
  // ==========================================================================

  // Only the ports are watched, so the check runs on netlists as well. A
  // done word lies at table base plus 2,048 of a pass that started, and the
  // table base is taken from the packets as the unit stages it. Either
  // reset returns the staged base to 0.
  logic [27:0] staged_table;
  bit          packet_pass;
  bit          done_address [longint unsigned];

  initial begin
    staged_table = 28'd0;
    packet_pass  = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || axi_rst_n !== 1'b1) begin
      staged_table = 28'd0;
      packet_pass  = 1'b0;
    end else if (prim_valid === 1'b1 && prim_ready === 1'b1) begin
      case (prim_data[3:0])
        4'd5: staged_table = prim_data[31:4];
        4'd6: begin
          if (!packet_pass)
            done_address[{24'd0, staged_table, 12'h800}] = 1'b1;
          packet_pass = 1'b1;
        end
        4'd7: packet_pass = 1'b0;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Beats against their bursts
  // ==========================================================================

  // A beat may lead its address, so both channels queue and meet in order.
  // The interface reset abandons both queues.
  longint unsigned burst_address [$];
  int              burst_beats   [$];
  logic [255:0]    beat_data     [$];
  logic [31:0]     beat_strobe   [$];
  int              beat_in_burst;
  longint          done_beats;

  initial begin
    beat_in_burst = 0;
    done_beats    = 0;
  end

  function automatic void check_beat(longint unsigned address, logic [255:0] data, logic [31:0] strobe);
    logic [63:0] copy;
    bit          good;

    if (!done_address.exists(address))
      return;
    done_beats++;
    copy = {46'd0, data[17:0]};
    good = 1'b1;
    if (strobe !== 32'h0000_00ff) begin
      good = 1'b0;
      $error("done word %h at %h: strobe %h, expected 000000ff", data[63:0], address, strobe);
    end
    for (int lane = 1; lane < 4; lane++) begin
      if (data[64*lane +: 64] !== copy) begin
        good = 1'b0;
        $error("done word %h at %h: lane %0d carries %h, expected %h", data[63:0], address, lane,
               data[64*lane +: 64], copy);
      end
    end
    $display("INFO: done lanes: beat %0d at %h, done word %h, closed lanes %s", done_beats, address,
             data[63:0], good ? "hold bits [17:0]" : "wrong");
  endfunction

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      burst_address.delete();
      burst_beats.delete();
      beat_data.delete();
      beat_strobe.delete();
      beat_in_burst = 0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        burst_address.push_back(longint'(m_axi_awaddr));
        burst_beats.push_back(int'(m_axi_awlen) + 1);
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        beat_data.push_back(m_axi_wdata);
        beat_strobe.push_back(m_axi_wstrb);
      end
      while (burst_address.size() > 0 && beat_data.size() > 0) begin
        check_beat(burst_address[0] + 32 * longint'(beat_in_burst), beat_data.pop_front(), beat_strobe.pop_front());
        beat_in_burst++;
        if (beat_in_burst == burst_beats[0]) begin
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          beat_in_burst = 0;
        end
      end
    end
  end

endmodule

// The top-level bench is locked, so the check is bound into it, on the
// port signals that it declares. A compile without bin_tb ignores the bind.
bind bin_tb bin_done_lanes u_done_lanes (
  .core_clk      (core_clk),
  .axi_clk       (axi_clk),
  .core_rst_n    (core_rst_n),
  .axi_rst_n     (axi_rst_n),
  .prim_valid    (prim_valid),
  .prim_ready    (prim_ready),
  .prim_data     (prim_data),
  .m_axi_awaddr  (m_axi_awaddr),
  .m_axi_awlen   (m_axi_awlen),
  .m_axi_awvalid (m_axi_awvalid),
  .m_axi_awready (m_axi_awready),
  .m_axi_wdata   (m_axi_wdata),
  .m_axi_wstrb   (m_axi_wstrb),
  .m_axi_wvalid  (m_axi_wvalid),
  .m_axi_wready  (m_axi_wready)
);
