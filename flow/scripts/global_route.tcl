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

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]

# cells that moved are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt
check_placement -verbose
global_connect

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
