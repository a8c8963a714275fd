# ============================================================================
# bin_top.sdc    Top-level constraints for every mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Mode
# ============================================================================
# func, shift and capture are the sign-off modes, taken from SIGNOFF_MODE,
# and hold scan_mode and scan_en by case analysis. With no mode given the
# file is the flow's own SDC (flow), which leaves both free so that the shift
# paths get hold repair. bin_top_views.sdc selects views, for the timing
# models.

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift capture flow views}} {
  error "bin_top.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clocks
# ============================================================================

# The 1.2 GHz grade is timed with core_grade_period set to 833.3 before
# this file is read
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set axi_period  10000.0
} elseif {[info exists ::core_grade_period]} {
  set core_period $::core_grade_period
  set axi_period  833.3
} else {
  set core_period 943.4
  set axi_period  833.3
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 30.0 [get_clocks axi_clk]
set_clock_uncertainty -hold 8.0 [get_clocks axi_clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# ============================================================================
# Test mode
# ============================================================================

# Chains 0 to 67 hold core_clk flops (the tiles' and the top's), 68 to 71
# the top's axi_clk flops
set core_scan_in  {}
set core_scan_out {}
set axi_scan_in   {}
set axi_scan_out  {}
for {set chain 0} {$chain < 72} {incr chain} {
  set domain [expr {$chain < 68 ? "core" : "axi"}]
  lappend ${domain}_scan_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend ${domain}_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set scan_inputs  [concat $core_scan_in $axi_scan_in]
set scan_outputs [concat $core_scan_out $axi_scan_out]

if {$sdc_mode eq "func"} {
  # Functional mode uses the reset synchronizers and the D inputs
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only scan inputs, which every scan mux ignores here
  set_case_analysis 0 $scan_inputs
} elseif {$sdc_mode eq "shift"} {
  # Shift bypasses the reset synchronizers and holds every scan mux and
  # clock gate on its test input
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds both resets high while it shifts
  set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]
} elseif {$sdc_mode eq "capture"} {
  # Capture cycles run at speed on the D inputs
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only scan inputs, which every scan mux ignores here
  set_case_analysis 0 $scan_inputs
  # At-speed patterns hold both resets high. The reset logic behind the
  # bypass is tested by patterns at the shift clock, because the reset
  # ports reach prim_ready and the AXI handshake outputs without a register.
  set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set axi_outputs [get_ports {
  m_axi_awid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awlock
  m_axi_awcache m_axi_awprot m_axi_awqos m_axi_awvalid
  m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid
  m_axi_bready
}]

# The timing views leave the clock ports undriven, because the model would
# otherwise carry this buffer's delay into every arc.
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk axi_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]
set_load 10.0 $axi_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# ============================================================================
# Primitive stream (core_clk)
# ============================================================================

set prim_inputs [get_ports {prim_valid prim_data}]
set prim_delay  [expr {0.40 * $core_period}]

set_input_delay {*}$core_outside -max $prim_delay $prim_inputs
set_input_delay {*}$core_outside -min 0.0 $prim_inputs
set_output_delay {*}$core_outside -max $prim_delay [get_ports prim_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports prim_ready]

# ============================================================================
# AXI4 write master (axi_clk)
# ============================================================================

set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid m_axi_bresp m_axi_bvalid}]
set axi_delay  [expr {0.55 * $axi_period}]

set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# ============================================================================
# Scan
# ============================================================================

set core_scan_delay [expr {0.40 * $core_period}]
set axi_scan_delay  [expr {0.40 * $axi_period}]

set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay {*}$axi_outside -max $axi_scan_delay $axi_scan_in
set_input_delay {*}$axi_outside -min 0.0 $axi_scan_in
set_output_delay {*}$axi_outside -max $axi_scan_delay $axi_scan_out
set_output_delay {*}$axi_outside -min 0.0 $axi_scan_out

# scan_en and scan_mode reach flops of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_scan_delay $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
set_input_delay {*}$axi_outside -max $axi_scan_delay -add_delay $scan_controls
set_input_delay {*}$axi_outside -min 0.0 -add_delay $scan_controls

if {$sdc_mode in {func capture}} {
  # scan_out is read only by the shift that follows a capture, at 100 MHz
  set_false_path -to $scan_outputs
} elseif {$sdc_mode eq "flow"} {
  # The flow's own mode keeps the test ports free so that shift paths get
  # their hold repaired. Their setup matters in shift only, where 10 ns less
  # the 40% budget leaves 6 ns, so 5 ns bounds them here, no looser than
  # shift. A path delay is used because it outranks the crossing bounds
  # below, which would otherwise take the paths that the test ports launch
  # on the other clock.
  set_max_delay 5000.0 -from [concat $scan_controls $scan_inputs]
  set_max_delay 5000.0 -to $scan_outputs
}

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and enter through two-flop synchronizers,
# which the test modes bypass. One fabric period bounds their spread.
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
set_max_delay 833.3 -ignore_clock_latency -from $reset_inputs
# No hold relation exists with either clock
set_false_path -hold -from $reset_inputs

# AWVALID and WVALID also fall with axi_rst_n itself, through one gate, as
# AXI4 asks from the assertion on. The L2 samples them at its next fabric
# edge, so the path gets the fabric period less their output budget.
set reset_valids [get_ports {m_axi_awvalid m_axi_wvalid}]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports axi_rst_n] -to $reset_valids

# The flow's own mode leaves scan_mode free, so the bypass joins each reset
# port to prim_ready and the AXI handshake outputs without a register. That
# path exists only with scan_mode high, where every sign-off mode holds the
# resets by case analysis.
if {$sdc_mode eq "flow"} {
  set bypass_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni {m_axi_awvalid m_axi_wvalid}} {
      lappend bypass_outputs $port
    }
  }
  set_false_path -from $reset_inputs -to $bypass_outputs
}

# ============================================================================
# Clock-domain crossings
# ============================================================================

# core_clk and axi_clk are asynchronous, and every path between them is a
# listed scheme: Gray pointers into synchronizers, length entries read once
# the synchronized pointer has published them, and the pointer-clear
# handshake. One fabric period bounds each, so a change reaches its first
# stage within one cycle of the faster clock.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
