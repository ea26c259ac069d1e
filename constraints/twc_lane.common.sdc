# ===========================================================================
# twc_lane.common.sdc    Lane port budgets, resets and crossings
# ===========================================================================
# Sourced by each mode file once its clocks and case analysis are set. The
# mode file names the clock of the main domain in main_clock and the bound
# of the crossings between the two domains in crossing_bound.

# ---------------------------------------------------------------------------
# Clock margins
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set clock_ports  [get_ports {clk ring_clk}]
set reset_ports  [get_ports {rst_n ring_rst_n}]
set main_inputs  [get_ports {in_* thru_fwd_in* thru_ret_in*}]
set main_outputs [get_ports {out_* thru_fwd_out* thru_ret_out*}]
set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set ring_scan_in  [get_ports {scan_in[3]}]
set ring_scan_out [get_ports {scan_out[3]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ring_rst_n test_mode scan_en scan_in* in_* thru_fwd_in* thru_ret_in* ring_in_*}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Main clock interface
# ---------------------------------------------------------------------------
# Every lane pin on the main clock is registered at the lane edge, and the
# register on the far side is a top_station or the pass register of the
# near lane. Of the 10 ns, 5.0 ns are given to the outside of the lane at
# every input and every output, so the lane keeps 4.7 ns after the 0.3 ns
# uncertainty on each side of a hop. Two lane halves then use 9.4 ns and
# leave 0.3 ns for the channel wire and the skew between lanes.
#
# The early budgets follow the flat timing of the routed top with its four
# lanes (bus plan, section 5). Data may reach a lane input up to 0.5 ns
# before the lane's own clock, and the lane's hold repair allows for it.
# The top captures out_* and thru_ret_out* up to 0.46 ns after the lane's
# own clock at the slow corner (flat_routed_3), so those outputs must hold
# for 0.8 ns after it: the figure with the 0.3 ns margin, rounded down.

set main_edge [at_mean_arrival $main_clock]
set_input_delay  {*}$main_edge -max 5.0 $main_inputs
set_input_delay  {*}$main_edge -min -0.5 [get_ports {in_*}]
set_input_delay  {*}$main_edge -min -0.4 [get_ports {thru_fwd_in*}]
set_input_delay  {*}$main_edge -min -0.2 [get_ports {thru_ret_in*}]
set_output_delay {*}$main_edge -max 5.0 $main_outputs
set_output_delay {*}$main_edge -min -0.8 [get_ports {out_*}]
set_output_delay {*}$main_edge -min -0.1 [get_ports {thru_fwd_out*}]
set_output_delay {*}$main_edge -min -0.8 [get_ports {thru_ret_out*}]

# ---------------------------------------------------------------------------
# Ring clock interface
# ---------------------------------------------------------------------------
# A ring hop runs from one stop register to the next. The longest hop (lane
# 1 to lane 2) crosses about 1.4 mm of top wiring, so the top keeps 8.3 ns
# of the 39.7 ns and each lane 15.7 ns: 24 ns outside at every ring pin.

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 24.0 $ring_inputs
set_input_delay  {*}$ring_edge -min -0.2 $ring_inputs
set_output_delay {*}$ring_edge -max 24.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ---------------------------------------------------------------------------
# Scan interface
# ---------------------------------------------------------------------------
# Chains 0 to 2 run on the main clock and chain 3 on ring_clk. Each scan pin
# gives half its clock period to the outside. One early budget covers the
# four bits of each direction, set by the worse chain.

set main_half [expr {[get_property [get_clocks $main_clock] period] / 2.0}]
set_input_delay  {*}$main_edge -max $main_half $main_scan_in
set_input_delay  {*}$main_edge -min -0.4       $main_scan_in
set_output_delay {*}$main_edge -max $main_half $main_scan_out
set_output_delay {*}$main_edge -min -0.1       $main_scan_out

set_input_delay  {*}$ring_edge -max 20.0 $ring_scan_in
set_input_delay  {*}$ring_edge -min -0.4 $ring_scan_in
set_output_delay {*}$ring_edge -max 20.0 $ring_scan_out
set_output_delay {*}$ring_edge -min -0.1 $ring_scan_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

set_input_delay -clock $main_clock 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk    0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through
# twc_reset_sync in each domain. Bound the path from the pin to one main
# clock period and drop the hold check, which has no meaning for a pin
# that no clock launches.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Ring and main clock crossings
# ---------------------------------------------------------------------------

# Settings reach the main domain through a toggle handshake whose data is
# held until the acknowledge returns. Bound the held data so that it
# settles before the synchronized toggle is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $main_clock]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $main_clock]

# Status returns through the same handshake, bounded the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $main_clock] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks $main_clock] -to [get_clocks ring_clk]
