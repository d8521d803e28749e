# ============================================================================
# flow.sdc : flow constraints with the test controls left free
# ============================================================================

source $::env(WEFT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode and scan_en stay free here, so that repair also sees the shift
# paths; sign-off fixes them per mode by case analysis
unset_case_analysis [get_ports {test_mode scan_en}]

# test_mode is set before either mode starts and held, so its paths,
# the clock gating checks at the root muxes among them, are not timed in the
# flow; else hold repair would delay it by a half scan period. Sign-off
# holds it by case analysis in each mode instead.
set_false_path -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# The root muxes give every register either scan_clk or its functional clock,
# never both at once
set_clock_groups -physically_exclusive -group scan_clk -group {clk_core clk_d2d}

set shift_outside [at_mean_arrival scan_clk]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay  {*}$shift_outside -max 3000.0 $test_controls
set_input_delay  {*}$shift_outside -min 0.0    $test_controls

# The scan ports already have their function-mode delays from func.sdc, so
# the shift delays are added beside them: once the tree is built both carry
# a reference pin, which a second plain set_input_delay cannot replace
set_input_delay  {*}$shift_outside -max 3000.0 -add_delay [get_ports scan_in*]
set_input_delay  {*}$shift_outside -min 0.0    -add_delay [get_ports scan_in*]
set_output_delay {*}$shift_outside -max 3000.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0.0    -add_delay [get_ports scan_out*]

# Every other port is held to the shift budget too, so that hold repair sees
# the shift paths out of the message port and the segment ports. The reset
# inputs are left out: their max-delay bound from the function constraints
# would count the 3 ns shift input delay against 888.9 ps. Their shift hold
# is met by the delay cell of the repair stage.
set shift_inputs  {}
set shift_outputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name ni {scan_clk clk_core clk_d2d scan_en test_mode rst_core_n rst_d2d_n} && ![string match scan_in* $name]} {
    lappend shift_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend shift_outputs $port
  }
}

set_input_delay  {*}$shift_outside -max 3000.0 -add_delay $shift_inputs
set_input_delay  {*}$shift_outside -min 0.0    -add_delay $shift_inputs
set_output_delay {*}$shift_outside -max 3000.0 -add_delay $shift_outputs
set_output_delay {*}$shift_outside -min 0.0    -add_delay $shift_outputs
