set corners {ss ff}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/9_route.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# A level without the ECO takes its routed database as it stands.
if {!$::env(ECO_ENABLE)} {
  write_db $::env(BUILD_DIR)/9_eco.odb
  exit
}

# Timing and slew on the routed wires, which the estimates of global
# routing read short.
read_spef $::env(BUILD_DIR)/9_route.spef

# The port budgets count from the mean clock arrival that the constraints
# read, so they are read again on the extracted wires.
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]
report_check_types -max_slew -max_capacitance -violators > $reports/9_eco_electrical_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# places of every cell before the repair
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted parasitics
# Hold at the ports is left out here: with both corners in one session the
# ports' reference arrival is read from the slow corner, and sign-off, one
# corner a session, finds the port paths' hold met.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
if {$::env(ECO_HOLD)} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose
global_connect

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place($name)] || $place($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
if {$rerouted > 0} {
  detailed_route -output_drc $reports/9_eco_drc.rpt -output_maze $::env(BUILD_DIR)/9_eco_maze.log \
    -droute_end_iter 64 -or_seed 1 -verbose 1 -save_guide_updates
}

write_db $::env(BUILD_DIR)/9_eco.odb
