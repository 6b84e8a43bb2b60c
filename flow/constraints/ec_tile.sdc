source /opt/signoff/sdc.tcl

# mode
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set clk_period [dict get {func 1250 shift 5000} $sdc_mode]
set scan_enable [dict get {func 0 shift 1} $sdc_mode]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is static within a mode, low in func and high in shift. It is not
# registered, so it stays off the timed paths in both.
set_case_analysis $scan_enable [get_ports scan_en]

# drivers and loads
# The tile's timing view is written without drivers, because its arcs would
# otherwise carry the clock driver's delay into the top.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every tile port runs between a register in the top and one in the tile,
# and the tile side is only a pin, a port buffer and the register beside it.
# The outside gets half the period for the top's register, its wire across
# the channels and the tiles in between, and any repeaters on it.
set outside [at_mean_arrival clk]
set port_budget [expr {$clk_period / 2}]

# sample and symbol inputs
set_input_delay {*}$outside -max $port_budget [get_ports {adc_valid adc_data* tx_valid tx_symbol*}]
set_input_delay {*}$outside -min 0 [get_ports {adc_valid adc_data* tx_valid tx_symbol*}]

# residual outputs
set_output_delay {*}$outside -max $port_budget [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# reset, mode control, register bus and pole powers
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n ctl_* cfg_* pole_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_* cfg_* pole_*}]

# read-back
set_output_delay {*}$outside -max $port_budget [get_ports {sts_valid sts_data*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_valid sts_data*}]

# scan enable and chains, which run from tile to tile in the top
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
