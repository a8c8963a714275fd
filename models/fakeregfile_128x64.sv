// ============================================================================
// fakeregfile_128x64.sv    Two-clock 128x64 register file model
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Probe lane from the instance path
  // The write buffers hold this macro as u_wbuf<k>.u_ram.u_macro, so the lane
  // is the digit after the first u_wbuf in the path. Other instances count
  // nothing.
  int lane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (lane < 0 && path.substr(i, i + 5) == "u_wbuf" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "7") begin
        lane = int'(path.getc(i + 6)) - int'("0");
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (lane >= 0) begin
        bin_probe_pkg::wbuf_write_count[lane] <= bin_probe_pkg::wbuf_write_count[lane] + 1;
        bin_probe_pkg::wbuf_last_write_time[lane] <= $time;
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (lane >= 0) begin
        bin_probe_pkg::wbuf_read_count[lane] <= bin_probe_pkg::wbuf_read_count[lane] + 1;
      end
    end
  end

endmodule
