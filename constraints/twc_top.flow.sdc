# ============================================================================
# twc_top.flow.sdc    Placement and repair constraints for twc_top
# ============================================================================

source [file join [file dirname [info script]] twc_top.func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free, unlike in functional mode, so that repair buffers
# its net and fixes the hold of the shift paths. It moves only while
# shifting, when the clk pin carries the 40 ns shift clock. Its shift budget
# is moved three clk periods earlier, which gives its tree the same time as
# in shift mode without a multicycle path.
unset_case_analysis [get_ports scan_en]

set shift_period 40.0
set scan_enable_max [expr {4.0 - ($shift_period - [get_property [get_clocks clk] period])}]
set_input_delay {*}$clk_arrival -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 1.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# test_mode is left free too, although no sign-off mode times it, because
# repair leaves a constant net unbuffered: held at 0 here, its port drove
# the four lanes and their antenna diodes across the die unbuffered, and
# sign-off read 2.919 ns of slew at the diodes against the kit's 2.507 ns
# (first 1.1 build). It is static in both modes; the input delays only
# give repair a bound.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$clk_arrival -max 2.0 [get_ports test_mode]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Transition limit for repair
# ----------------------------------------------------------------------------
# Lane outputs that drive another lane (scan and ring hops) run over a
# millimetre with only the lane's own output stage. The lane's Liberty view
# sets no limit on its inputs, and repair ignores the antenna diodes beside
# them, so a design-wide limit below the kit's makes repair buffer them.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Hold margin on the ring inputs
# ----------------------------------------------------------------------------
# The func SDC times the ring inputs against the ring clock's mean register
# arrival. Here that mean lies on the top's own registers; in flat timing
# with the four lane netlists it lies on a lane register, 0.28 ns ahead of
# the top's ring stop at the fast corner, and the ring_in_data paths then
# missed hold by 0.099 ns (run flat_routed_2). The flow asks 0.25 ns more
# hold on these paths than the func SDC; their setup slack is over 20 ns.
set_input_delay {*}$ring_arrival -min -0.25 $ring_inputs

# ----------------------------------------------------------------------------
# Hold margin on the south-edge inputs
# ----------------------------------------------------------------------------
# The capture and reference inputs meet the same shift at the slow corner.
# Flat, their reference register is a lane register whose early arrival
# lies 0.47 ns ahead of the top's own reference, and capture_data[51],
# whose edge register got no delay cell, missed hold there by 0.221 ns
# (run flat_routed_6). The flow asks 0.5 ns more hold on these inputs,
# which costs the reference inputs about 1.2 ns of their setup slack.
set_input_delay {*}$clk_arrival -min -0.5 $capture_ports
set_input_delay {*}$clk_arrival -min -0.5 $reference_ports

# ----------------------------------------------------------------------------
# clk: band hop to the near lanes' pass registers
# ----------------------------------------------------------------------------
# The lane's setup check leaves over 2 ns of slack on this hop, so repair
# used to drive line_start and line_apply to the lanes through chains of
# unit buffers, and their delay changed with every build. The hop is held
# here to 3.0 ns from the top's registers (6.7 ns of output delay with the
# 0.3 ns uncertainty), which keeps the flat late figure of thru_fwd_in*
# under 4.0 ns with the top's tree up to 1.0 ns behind the lanes.
set pass_inputs [get_pins {u_lane0/thru_fwd_in* u_lane1/thru_fwd_in*}]
set_output_delay {*}$clk_arrival -max 6.7 $pass_inputs
