set stage_input $::env(BUILD_DIR)/8_grt.odb
source flow/scripts/open.tcl
set reports $::env(BUILD_DIR)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/9_route_drc.rpt -output_maze $::env(BUILD_DIR)/9_route_maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1 -save_guide_updates
check_antennas -report_file $reports/9_route_antennas.rpt

write_db $::env(BUILD_DIR)/9_route.odb
