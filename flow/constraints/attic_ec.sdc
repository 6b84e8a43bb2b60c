source /opt/signoff/sdc.tcl

# mode
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set clk_period [dict get {func 1250 shift 5000} $sdc_mode]
set ring_period [dict get {func 10000 shift 5000} $sdc_mode]
set scan_enable [dict get {func 0 shift 1} $sdc_mode]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is static within a mode, low in func and high in shift. It is not
# registered, so it stays off the timed paths in both.
set_case_analysis $scan_enable [get_ports scan_en]

# drivers and loads
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sample, symbol and residual ports
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 500 [get_ports {adc_valid* adc_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {adc_valid* adc_data*}]
set_input_delay {*}$core_outside -max 680 [get_ports {tx_valid* tx_symbol*}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_valid* tx_symbol*}]
set_output_delay {*}$core_outside -max 560 [get_ports {res_valid* res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid* res_data*}]

# core reset, registered once at the top, with half the period outside
set_input_delay {*}$core_outside -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# ring, half the ring period each way: 5 ns in func, 2.5 ns in shift
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {$ring_period / 2}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan, 2 ns each way in shift. Chains 0 to 8 shift on clk and chain 9 on
# ring_clk. In func the chains do not shift, and their pins keep 40% of the
# core period as in shift.
set scan_budget [dict get {func 500 shift 2000} $sdc_mode]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# clock crossings
# clk and ring_clk are asynchronous. Every path between them enters a
# two-flop synchronizer of the bridge or is data that the bridge holds
# until its handshake has been synchronized, so each is bounded by one core
# period, which the synchronized handshake always outlasts.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring side into the core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bounds above keep
# the setup side of every crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
