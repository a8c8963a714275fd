// ============================================================================
// reset_monitor.sv    Unknown-value count of one output by window
// ============================================================================

module reset_monitor #(
  parameter string NAME    = "",
  parameter string CLOCK   = "",
  parameter int    WIDTH   = 1,
  parameter int    WINDOWS = 2,
  parameter int    SETTLE  = 2
) (
  input logic             clock,
  input logic [WIDTH-1:0] value,
  input int               window
);

  timeunit 1ns;
  timeprecision 1ps;

  // Cycle n is sampled after the nth rising edge
  int cycle;
  int known_from = -1;
  int checked [WINDOWS];
  int unknown [WINDOWS];
  int first_unknown = -1;

  initial begin
    foreach (checked[w]) begin
      checked[w] = 0;
      unknown[w] = 0;
    end
  end

  always @(negedge clock) begin
    cycle++;
    if ($isunknown(value)) begin
      known_from = -1;
    end else if (known_from < 0) begin
      known_from = cycle;
    end
    if (cycle >= SETTLE) begin
      checked[window]++;
      if ($isunknown(value)) begin
        unknown[window]++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
      end
    end
  end

  function automatic string pad(input string text, input int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // One line of unknown of checked cycles, in window order
  function automatic bit report();
    string line;
    bit    passed;

    passed = known_from >= 0 && known_from <= SETTLE;
    line   = {pad(NAME, 15), pad(CLOCK, 9), known_from < 0 ? " never" : $sformatf("%6d", known_from)};
    for (int w = 0; w < WINDOWS; w++) begin
      line = {line, $sformatf("%6d/%0d", unknown[w], checked[w])};
      line = pad(line, 30 + 10 * (w + 1));
      passed &= unknown[w] == 0 && checked[w] > 0;
    end
    line = {line, passed ? "  pass" : "  FAIL"};
    if (first_unknown >= 0) begin
      line = {line, $sformatf(", unknown at cycle %0d", first_unknown)};
    end
    $display("%s", line);
    return passed;
  endfunction

  function automatic string heading(input string windows []);
    string line;

    line = {pad("output", 15), pad("clock", 9), " known"};
    foreach (windows[w]) begin
      line = pad({line, "  ", windows[w]}, 30 + 10 * (w + 1));
    end
    return line;
  endfunction

endmodule
