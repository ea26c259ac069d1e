# ============================================================================
# twc_top.shift.sdc    Scan shift mode constraints for twc_top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester applies the shift clock on the clk pin.
create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# scan_clk: scan chains 0 to 2 and the idle stream ports
# ----------------------------------------------------------------------------
set scan_arrival [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$scan_arrival -max 8.0 $scan_inputs
set_input_delay  {*}$scan_arrival -min 0.0 $scan_inputs
set_output_delay {*}$scan_arrival -max 8.0 $scan_outputs
set_output_delay {*}$scan_arrival -min 0.0 $scan_outputs

set stream_inputs  [get_ports {cap_data[*] cap_valid cap_sol ref_data[*] ref_valid ref_sol}]
set stream_outputs [get_ports {dm_data[*] dm_valid dm_sol sum_data[*] sum_valid sum_sol}]
set_input_delay  {*}$scan_arrival -max 8.0 $stream_inputs
set_input_delay  {*}$scan_arrival -min 0.0 $stream_inputs
set_output_delay {*}$scan_arrival -max 8.0 $stream_outputs
set_output_delay {*}$scan_arrival -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# scan_clk: scan enable
# ----------------------------------------------------------------------------
# scan_en reaches the ring_clk flops of the top and the lanes through the
# crossing bound below, so the tester gets a smaller share than for data.
set_input_delay  {*}$scan_arrival -max 4.0 [get_ports scan_en]
set_input_delay  {*}$scan_arrival -min 1.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# ring_clk: register ring and scan chain 3
# ----------------------------------------------------------------------------
set ring_arrival [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

set_input_delay  {*}$ring_arrival -max 8.0 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_arrival -max 8.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# With the synchronizers bypassed, both resets reach the flops directly and
# are held inactive while shifting. Their arrival is bounded to half a shift
# period, and hold does not apply.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between scan_clk and ring_clk
# ----------------------------------------------------------------------------
# No chain mixes the domains, so the handshake paths carry no shift data.
# They are bounded to half a shift period and not held.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]
# The same paths in the status direction.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]
