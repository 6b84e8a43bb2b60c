set corners {ss ff}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/7_cts.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# Each layer keeps a share of its tracks for the detailed router, more on
# the lower layers, where pin access crowds them.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/8_grt_congestion.rpt -verbose

estimate_parasitics -global_routing

# repair on global-route parasitics
# The port budgets' reference register is the one nearest the mean when
# the constraints are read, so unless SDC_ON_ESTIMATE is 0 they are read
# again on the estimate (the tile signed off without it).
if {![info exists ::env(SDC_ON_ESTIMATE)] || $::env(SDC_ON_ESTIMATE)} {
  read_sdc $::env(SDC)
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The routed wires of long nets read slower than global routing's, so the
# slew is repaired with REPAIR_SLEW_MARGIN (percent) in hand.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
# With the constraints read on this estimate, both corners' port budgets
# count from the right reference here, so the port paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]

# cells that moved are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt
check_placement -verbose
global_connect

# Port registers near the mean again, on global-route parasitics; each
# round's changed nets are routed again before the next reads them. This
# comes after the repairs, which stop on the parasitics that the rounds
# leave (EST-0104, even after a whole new global route); the routed-database
# ECO repairs hold on the paths that it moves, except the port paths.
estimate_parasitics -global_routing
if {[info exists ::env(PORT_SKEW_INPUTS)]} {
  set ::port_skew_prefix grt_skew
  set ::port_skew_estimate {estimate_parasitics -global_routing}
  set ::port_skew_incremental 1
  set ::port_skew_undo_moves 1
  set ::env(PORT_SKEW_ROUNDS) $::env(PORT_SKEW_GRT_ROUNDS)
  set ::env(PORT_SKEW_TAP_RADIUS_UM) $::env(PORT_SKEW_GRT_TAP_RADIUS_UM)
  source flow/scripts/port_skew.tcl
}

# timing at global route, both corners
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/8_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/8_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_grt_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD_DIR)/8_grt.odb
