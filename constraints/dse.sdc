# The flow reads this file with no SIGNOFF_MODE. It then leaves scan_en and test_mode free, so
# that the shift paths get hold repair too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
  set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_clock_uncertainty -setup 150 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is one typical view used at every corner, so it gets twice the margin.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# TEST CONTROLS
if {$mode eq "shift"} {
  # The tester holds scan_en and test_mode high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Both test controls are tied low in functional use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

if {$mode eq "shift"} {
  set_load 10 [all_outputs]
} else {
  set_load 5 [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* ring_out_*}]
  set_load 10 [get_ports {sg_req_ready sg_rsp_* scan_out*}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PORT BUDGETS, CORE CLOCK
set frame_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set frame_in_ready [get_ports s_axis_tready]
set frame_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set frame_out_ready [get_ports m_axis_tready]
set guard_in [get_ports {sg_req_valid sg_req_key*}]
set guard_out [get_ports {sg_req_ready sg_rsp_*}]
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [concat $frame_in $frame_out_ready $guard_in $test_in]
  set_input_delay {*}$core -min 0 [concat $frame_in $frame_out_ready $guard_in $test_in]
  set_output_delay {*}$core -max 4000 [concat $frame_in_ready $frame_out $guard_out $test_out]
  set_output_delay {*}$core -min 0 [concat $frame_in_ready $frame_out $guard_out $test_out]
} else {
  set_input_delay {*}$core -max 400 $frame_in
  set_input_delay {*}$core -min 0 $frame_in
  set_output_delay {*}$core -max 400 $frame_in_ready
  set_output_delay {*}$core -min 0 $frame_in_ready

  set_input_delay {*}$core -max 450 $frame_out_ready
  set_input_delay {*}$core -min 0 $frame_out_ready
  set_output_delay {*}$core -max 450 $frame_out
  set_output_delay {*}$core -min 0 $frame_out

  set_input_delay {*}$core -max 550 $guard_in
  set_input_delay {*}$core -min 0 $guard_in
  set_output_delay {*}$core -max 550 $guard_out
  set_output_delay {*}$core -min 0 $guard_out

  set_input_delay {*}$core -max 550 $test_in
  set_input_delay {*}$core -min 0 $test_in
  set_output_delay {*}$core -max 550 $test_out
  set_output_delay {*}$core -min 0 $test_out
}

# PORT BUDGETS, RING CLOCK
set ring_in [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set ring_out [get_ports {ring_out_valid ring_out_data* scan_out[8]}]

if {$mode eq "shift"} {
  set_input_delay {*}$ring -max 4000 $ring_in
  set_input_delay {*}$ring -min 0 $ring_in
  set_output_delay {*}$ring -max 4000 $ring_out
  set_output_delay {*}$ring -min 0 $ring_out
} else {
  set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data*}]
  set_input_delay {*}$ring -max 550 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring -min 0 $ring_in
  set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data*}]
  set_output_delay {*}$ring -max 550 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring -min 0 $ring_out
}

# FLOW ONLY
# scan_en and test_mode change only between tester cycles, and sign-off holds them by case
# analysis in every mode. The flow times them over four core cycles, so that their trees are
# buffered for slew without a one-cycle race to seven thousand scan enables.
# Their paths into ring_clk registers would otherwise fall under the one-period bound of the
# crossings below, which is meant for the synchronizers, so they get the same four core periods.
if {$mode eq "flow"} {
  set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
  set_max_delay 4000 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and enter through two-flop synchronizers, so
# they carry no input delay and no hold check, and are bounded to one core period.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS BETWEEN clk AND ring_clk
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or a bus held stable while
# its synchronized request or acknowledge is high, so it is bounded to one core period and has no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
