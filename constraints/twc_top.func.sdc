# ============================================================================
# twc_top.func.sdc    Functional mode constraints for twc_top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test is off in operation: reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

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
# clk: south-edge streams
# ----------------------------------------------------------------------------
set clk_arrival [at_mean_arrival clk]

set capture_ports   [get_ports {cap_data[*] cap_valid cap_sol}]
set reference_ports [get_ports {ref_data[*] ref_valid ref_sol}]
set map_ports       [get_ports {dm_data[*] dm_valid dm_sol}]
set summary_ports   [get_ports {sum_data[*] sum_valid sum_sol}]

set_input_delay  {*}$clk_arrival -max 4.0 $capture_ports
set_input_delay  {*}$clk_arrival -min 0.0 $capture_ports
set_input_delay  {*}$clk_arrival -max 5.0 $reference_ports
set_input_delay  {*}$clk_arrival -min 0.0 $reference_ports
set_output_delay {*}$clk_arrival -max 4.5 $map_ports
set_output_delay {*}$clk_arrival -min 0.0 $map_ports
set_output_delay {*}$clk_arrival -max 4.5 $summary_ports
set_output_delay {*}$clk_arrival -min 0.0 $summary_ports

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 2
# ----------------------------------------------------------------------------
# The chains are idle in operation. Their ports get a nominal budget so that
# the paths stay timed.
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$clk_arrival -max 2.0 $clk_scan_in
set_input_delay  {*}$clk_arrival -min 0.0 $clk_scan_in
set_output_delay {*}$clk_arrival -max 2.0 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0.0 $clk_scan_out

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

set_input_delay  {*}$ring_arrival -max 2.0 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_arrival -max 2.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through two-stage
# synchronizers in every domain, in the top and in each lane. Only the
# arrival is bounded, to one clk period, and hold does not apply.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Settings and status cross through toggle handshakes. The data is held
# until the far side acknowledges, so each path is bounded to one clk period
# and hold does not apply.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same handshake in the status direction.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
