# ============================================================================
# func.sdc : functional mode, times in ps and loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000.0 [get_ports clk_core]
create_clock -name clk_d2d  -period 888.9  [get_ports clk_d2d]

set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_d2d]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_core clk_d2d}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional clocks at both root muxes, clock gates and scan muxes in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Segment ports (clk_core)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside     [at_mean_arrival clk_core]
set segment_inputs   [get_ports seg* -filter "direction == input"]
set segment_outputs  [get_ports seg* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 450.0 $segment_inputs
set_input_delay  {*}$core_outside -min 0.0   $segment_inputs
set_output_delay {*}$core_outside -max 450.0 $segment_outputs
set_output_delay {*}$core_outside -min 0.0   $segment_outputs

# ----------------------------------------------------------------------------
# Die-to-die message port (clk_d2d)
# ----------------------------------------------------------------------------

set d2d_outside  [at_mean_arrival clk_d2d]
set d2d_inputs   [get_ports d2d_* -filter "direction == input"]
set d2d_outputs  [get_ports d2d_* -filter "direction == output"]

set_input_delay  {*}$d2d_outside -max 360.0 $d2d_inputs
set_input_delay  {*}$d2d_outside -min 0.0   $d2d_inputs
set_output_delay {*}$d2d_outside -max 360.0 $d2d_outputs
set_output_delay {*}$d2d_outside -min 0.0   $d2d_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains do not shift in this mode, but their ports still reach flops'
# scan inputs and the chain tails, so each is timed against its chain's
# clock with the segment budget. Chain 7 holds the clk_d2d flops and the
# other seven the clk_core flops.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 450.0 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0   $scan_core_inputs
set_output_delay {*}$core_outside -max 450.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0   $scan_core_outputs

set_input_delay  {*}$d2d_outside -max 450.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$d2d_outside -min 0.0   [get_ports {scan_in[7]}]
set_output_delay {*}$d2d_outside -max 450.0 [get_ports {scan_out[7]}]
set_output_delay {*}$d2d_outside -min 0.0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous to every clock and enter only through their
# reset synchronizers. Each is referred to its own domain's clock, bounded
# on the wire to the first stage, and carries no hold check.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_d2d  [get_ports rst_d2d_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_d2d_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_d2d_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_d2d
# ----------------------------------------------------------------------------

# Gray pointers of both message FIFOs into the first stage of their
# synchronizers. The bound keeps every bit within one period of the faster
# destination clock, and the clocks are asynchronous, so no hold check.
set gray_core_to_d2d [get_pins {u_d2d_port/u_tx_read/u_write_sync/first_stage*/D
                                u_d2d_port/u_rx_write/u_read_sync/first_stage*/D}]
set gray_d2d_to_core [get_pins {u_d2d_port/u_rx_read/u_write_sync/first_stage*/D
                                u_d2d_port/u_tx_write/u_read_sync/first_stage*/D}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to $gray_core_to_d2d
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_d2d]  -to $gray_d2d_to_core
set_false_path -hold -from [get_clocks clk_core] -to $gray_core_to_d2d
set_false_path -hold -from [get_clocks clk_d2d]  -to $gray_d2d_to_core

# Each domain's synchronized reset enters the other domain through a
# two-flop synchronizer, bounded and without hold check like the pointers
set alive_core_to_d2d [get_pins u_d2d_port/u_core_alive/first_stage*/D]
set alive_d2d_to_core [get_pins u_d2d_port/u_d2d_alive/first_stage*/D]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to $alive_core_to_d2d
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_d2d]  -to $alive_d2d_to_core
set_false_path -hold -from [get_clocks clk_core] -to $alive_core_to_d2d
set_false_path -hold -from [get_clocks clk_d2d]  -to $alive_d2d_to_core

# FIFO words are read in the other domain only behind the synchronized write
# pointer, two destination cycles after they were written. Their path from
# the storage flops to the reading registers gets the pointers' bound.
set words_core_to_d2d [get_pins u_d2d_port/d2d_tx_data*/D]
set words_d2d_to_core [get_pins {u_d2d_port/remote_valid*/D u_d2d_port/remote_slot_valid*/D
                                 u_d2d_port/remote_slot_tag*/D u_d2d_port/err_stale_ack*/D
                                 u_d2d_port/link_reset*/D u_d2d_port/link_event*/D
                                 u_d2d_port/link_quiet*/D u_d2d_port/announce_pending*/D
                                 u_d2d_port/announce_reply*/D u_d2d_port/done_owed*/D
                                 u_d2d_port/done_echo*/D u_d2d_port/quiet_end*/D}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to $words_core_to_d2d
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_d2d]  -to $words_d2d_to_core
set_false_path -hold -from [get_clocks clk_core] -to $words_core_to_d2d
set_false_path -hold -from [get_clocks clk_d2d]  -to $words_d2d_to_core
