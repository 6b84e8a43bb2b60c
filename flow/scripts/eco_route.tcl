# Routed-database ECO, second session: detailed routing of the nets that
# eco.tcl left without wires.
#
# An ECO's detailed route can stop with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch (the second and third passes
# of the top, on register pins beside new cells). The stage then starts
# this session again from the ECO's placed database, with the wires of
# every net on the instances named in $BUILD_DIR/<round>_retry.txt (one
# pin a line: ECO_ROUTE_UNROUTE, then one from each stopped run's log)
# destroyed as well, and global routing for them.
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "9_eco"}]
set stage_input $::env(BUILD_DIR)/${eco_out}_place.odb
source flow/scripts/open.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

if {!$::env(ECO_ENABLE)} {
  write_db $::env(BUILD_DIR)/$eco_out.odb
  exit
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set retry_file $::env(BUILD_DIR)/${eco_out}_retry.txt
set pins {}
if {[file exists $retry_file]} {
  set f [open $retry_file]
  set pins [split [string trim [read $f]] \n]
  close $f
}
# A round that changed nothing keeps its routed database as it is: routing
# a routed tile again, with no net touched, stopped on DRT-1231 at
# coefficients[158]_reg/D.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted == 0 && ![llength $pins]} {
  puts "eco route: no net without wires; the routed database stands"
  write_db $::env(BUILD_DIR)/$eco_out.odb
  exit
}
puts "eco route: $unrouted nets without wires"

# Where the same pin stops the route twice, every signal wire is
# destroyed and the whole level is routed again, globally and in detail,
# on the ECO's placement.
if {[llength $pins] != [llength [lsort -unique $pins]]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco route: [lindex $pins end] stopped the route twice; wires of all $destroyed routed nets destroyed"
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $reports/${eco_out}_route_congestion.rpt -verbose
} elseif {[llength $pins]} {
  global_route -start_incremental
  set destroyed 0
  foreach pin $pins {
    set pin [string trim $pin]
    if {$pin eq ""} continue
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # the shell drops the backslashes of a name from the settings
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name for the stopped pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "eco route: wires of $destroyed nets on [llength $pins] stopped pins' instances destroyed"
  global_route -end_incremental -congestion_report_file $reports/${eco_out}_route_congestion.rpt
}

detailed_route -output_drc $reports/${eco_out}_drc.rpt -output_maze $::env(BUILD_DIR)/${eco_out}_maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1 -save_guide_updates
check_antennas -report_file $reports/${eco_out}_antennas.rpt

write_db $::env(BUILD_DIR)/$eco_out.odb
