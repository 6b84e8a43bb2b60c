set corners {ss ff}
set stage_input $::env(BUILD_DIR)/6_place.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports

# The platform estimates clock wires at 51 ohm/um, and the trees run on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# The tiles' clock pins leave the clk net until their own trunk is built
# (tile_clock.tcl).
if {[info exists ::env(TILE_CLOCK_BUFFER)]} {
  set ::tile_clock_pins {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::tile_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# clock trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)

# Scattered registers on the free clock hang on long leaf wires, whose slew
# breaks the 60 ps limit at TT: clock wires are cut to CLOCK_WIRE_UM.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)
detailed_placement
if {[info exists ::env(TILE_CLOCK_BUFFER)]} {
  source flow/scripts/tile_clock.tcl
}

# The constraints are read again with the tree built, so that clocks are
# propagated and the port budgets follow the tree's insertion delay.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]

# port registers near their mean clock arrival
# The port budgets count from the port registers' mean arrival, so the
# constraints are read again once the registers have moved.
if {[info exists ::env(PORT_SKEW_INPUTS)]} {
  source flow/scripts/port_skew.tcl
  detailed_placement
  read_sdc $::env(SDC)
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}
if {[info exists ::env(TILE_CLOCK_BUFFER)]} {
  tile_clock_offset skew {estimate_parasitics -placement} detailed_placement
}

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/7_cts_skew_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at SS with scan_en held low
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement

# Hold is repaired with scan_en free, so that the chains' shift paths are
# repaired with the functional ones. Where PORT_HOLD_CORNER is set, the port
# paths are left to a session of that corner alone (port_hold.tcl), which
# reads the constraints again on its own estimate: here they were read
# before the last estimate, and a reference register chosen so was 137 ps
# early at FF.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(PORT_HOLD_CORNER)]} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
if {[info exists ::env(PORT_HOLD_CORNER)]} {
  read_sdc $::env(SDC)
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

# timing after the tree, both corners
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/7_cts_skew.rpt
report_clock_latency -digits 1 > $reports/7_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/7_cts_hold.rpt
report_cell_usage -file $reports/7_cts_cells.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD_DIR)/7_cts.odb
