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
# Hold at the ports is left out here unless ECO_PORT_HOLD is 1: the second
# pass of the top found the port paths' hold misjudged in this session
# (sign-off, one corner a session, found them met). With the constraints
# read on the parasitics, as here, a session of both corners read the
# port paths' hold at FF as one of FF alone did (tree stage of the third
# pass).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
if {$::env(ECO_HOLD)} {
  if {!([info exists ::env(ECO_PORT_HOLD)] && $::env(ECO_PORT_HOLD))} {
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
  }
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
# A new or moved cell can take the access points of its neighbours' pins,
# and the router then stops on a net that was not touched (DRT-1231 at
# the top, on a register's SI pin beside a new hold buffer). Where
# ECO_NEIGHBOUR_UM is set, the nets of every cell within that distance of
# a changed one lose their wires too.
set neighbour_um [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 0}]
if {$neighbour_um > 0} {
  set reach [expr {round($neighbour_um * [$block getDbUnitsPerMicron])}]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set bins {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
    set name [$inst getName]
    if {![info exists place($name)] || $place($name) ne [list [$inst getLocation] [$master getName]]} {
      lappend changed $inst
    }
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set before [dict size $touched]
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] changed cells, [dict size $neighbours] cells within $neighbour_um um, [expr {[dict size $touched] - $before}] of their nets added"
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
