# ============================================================================
# bin_tile.sdc    Rasterizer tile constraints for every mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Mode
# ============================================================================
# func, shift and capture are the sign-off modes, taken from SIGNOFF_MODE,
# and hold scan_en by case analysis. With no mode given the file is the
# flow's own SDC (flow), which leaves scan_en free so that the shift paths
# get hold repair. bin_tile_views.sdc selects views, for the timing models.

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift capture flow views}} {
  error "bin_tile.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clock
# ============================================================================

# The 1.2 GHz grade is timed with core_grade_period set to 833.3 before
# this file is read
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} elseif {[info exists ::core_grade_period]} {
  set core_period $::core_grade_period
} else {
  set core_period 943.4
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================================
# Test mode
# ============================================================================

if {$sdc_mode in {func capture}} {
  # Functional and capture cycles run with the scan muxes on their D inputs
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds every scan mux and clock gate on its test input
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set data_inputs [all_inputs -no_clocks]

# The timing views leave the clock port undriven, because the model would
# otherwise carry this buffer's delay into every arc.
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5.0 [all_outputs]

# ============================================================================
# Ports
# ============================================================================
# Every port is registered inside the tile, and 60% of the period is spent
# outside it, in the top's wires and pipeline stages.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {0.60 * $core_period}]

set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
