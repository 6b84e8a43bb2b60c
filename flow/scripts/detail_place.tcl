set stage_input $::env(BUILD_DIR)/5_gplace.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Registers held beside their pins through global placement are legalized
# where they stand.
set port_group [$block findGroup port_registers]
if {$port_group ne "NULL"} {
  foreach inst [$port_group getInsts] {
    $inst setPlacementStatus PLACED
  }
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The electrical repair alone sees scan_en free, since a net held by case
# analysis is left unbuffered. Timing repair sees it held low, because a
# free scan_en turns its fanout into false core paths.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt
report_cell_usage -file $reports/6_place_cells.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD_DIR)/6_place.odb
