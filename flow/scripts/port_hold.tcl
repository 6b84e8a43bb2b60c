# Hold on the port paths, in a session of PORT_HOLD_CORNER alone, after the
# tree stage has repaired every other path with both corners loaded (see
# clock_tree.tcl). With one corner loaded, the port budgets' reference
# arrival is that corner's, as in sign-off. Paths that already hold are
# left as they are, so this repair pads the port paths only.
set corner $::env(PORT_HOLD_CORNER)
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/7_cts.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# The port budgets' reference register is the one nearest the mean when
# the constraints are read, so they are read again on the estimate.
estimate_parasitics -placement
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]
report_worst_slack -min -digits 1
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 1 > $reports/7_cts_port_hold_before.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -digits 1 >> $reports/7_cts_port_hold_before.rpt

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN_PS) -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 1 > $reports/7_cts_port_hold.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -digits 1 >> $reports/7_cts_port_hold.rpt
report_worst_slack -min -digits 1
write_db $::env(BUILD_DIR)/7_cts.odb
