# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The constraints are read without drivers, which
# write_timing_model would otherwise count into every arc.
set corner $::env(CORNER)
set ::env(SDC_DRIVERS) 0
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/10_final.odb
source flow/scripts/open.tcl
read_spef $::env(BUILD_DIR)/$::env(DESIGN).spef

# scan_en is left free, so that the view keeps its arcs for shift mode
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib
