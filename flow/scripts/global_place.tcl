set stage_input $::env(BUILD_DIR)/4_scan.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# cells first, then pins beside them, then cells again
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scripts/$::env(PINS_SCRIPT).tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# scan chains
source flow/scripts/scan_stitch.tcl

# flow checks
source flow/scripts/flow_checks.tcl

write_db $::env(BUILD_DIR)/5_gplace.odb
