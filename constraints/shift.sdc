# ============================================================================
# shift.sdc : scan shift mode, times in ps and loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_clk at both root muxes, clock gates open, scan muxes shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The regfiles have a typical view only, so they carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_outside [at_mean_arrival scan_clk]
set test_inputs   {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_clk clk_core clk_d2d}} {
    lappend test_inputs $port
  }
}

set_input_delay  {*}$shift_outside -max 3000.0 $test_inputs
set_input_delay  {*}$shift_outside -min 0.0    $test_inputs
set_output_delay {*}$shift_outside -max 3000.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0    [all_outputs]
