# Routed-database ECO, clock session of the sixth round: late clock gates
# move up the clock tree, and the tile clock offset is set again, on the
# extracted wires of the round before and ahead of the round's repair
# (eco.tcl), which reads this session's database (ECO_OUT) with the round
# before's parasitics.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/$eco_in.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(BUILD_DIR)/$eco_in.spef
read_sdc $::env(SDC)

# places and masters of every cell before the edits
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the port skew procedures and the clock tree, without their rounds
set ::env(PORT_SKEW_ROUNDS) 0
set ::port_skew_estimate {}
source flow/scripts/port_skew.tcl

proc lift_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc lift_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc lift_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

global_route -start_incremental

# mean arrival over the clock's registers
set sum 0.0
set count 0
foreach inst $::port_skew_sinks {
  set value [port_skew_arrival $inst]
  if {$value ne ""} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
set mean [expr {$sum / $count}]

# port registers by the clock gate above them
set gate_regs {}
foreach inst $port_skew_flops {
  set up $inst
  set pin_name CLK
  for {set k 0} {$k < 20} {incr k} {
    set net [[$up findITerm $pin_name] getNet]
    if {$net eq "NULL"} break
    set up [lift_driver $net]
    if {$up eq ""} break
    if {[port_skew_is_gate $up]} {
      dict lappend gate_regs [$up getName] $inst
      break
    }
    if {![port_skew_is_buffer $up]} break
    set pin_name A
  }
}

# Late clock gates. A gate whose port registers all arrive later than the
# mean by more than ECO_PORT_GATE_LIFT_PS has the head of its own chain
# (the gate, or the buffers above it that drive nothing else) moved from
# the net it hangs on to the input net of that net's driver buffer, one
# level at a time, while its latest port register stays later than the
# mean by more than that, and while a level brings the worst port register
# below nearer the mean by more than 5 ps, ECO_PORT_GATE_LIFTS levels at
# most. The predicted shift is the driver's input arrival plus
# PORT_SKEW_WIRE_PS_PER_UM over the distance to the head, less the head's
# input arrival now.
set lift_late $::env(ECO_PORT_GATE_LIFT_PS)
set lift_most $::env(ECO_PORT_GATE_LIFTS)
set wire_ps $::env(PORT_SKEW_WIRE_PS_PER_UM)
set lift_nets {}
set lift_count 0
dict for {name regs} $gate_regs {
  set values [lmap reg $regs {port_skew_arrival $reg}]
  if {"" in $values} {
    error "eco lift: a port register below $name has no clock arrival"
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  if {$earliest - $mean <= $lift_late} continue
  puts [format "eco lift: clock gate %s: %d port registers %+.1f to %+.1f ps from the mean %.1f" \
    $name [llength $values] [expr {$earliest - $mean}] [expr {$latest - $mean}] $mean]

  # head of the gate's own chain
  set head [$block findInst $name]
  set head_pin CLK
  while 1 {
    set net [[$head findITerm $head_pin] getNet]
    set driver [lift_driver $net]
    if {$driver eq "" || ![port_skew_is_buffer $driver] || [lift_loads $net] != 1} break
    set head $driver
    set head_pin A
  }
  set head_iterm [$head findITerm $head_pin]
  set head_arrival [port_skew_input_arrival $head_iterm]
  set shift 0.0
  for {set level 0} {$level < $lift_most} {incr level} {
    set worst_now [expr {max(abs($earliest + $shift - $mean), abs($latest + $shift - $mean))}]
    if {$latest + $shift - $mean <= $lift_late} break
    set net [$head_iterm getNet]
    set driver [lift_driver $net]
    if {$driver eq "" || ![port_skew_is_buffer $driver]} {
      puts "eco lift: $name stays: [$head getName]/$head_pin hangs on [$net getName], not driven by a buffer"
      break
    }
    set source [[$driver findITerm A] getNet]
    set source_arrival [port_skew_input_arrival [$driver findITerm A]]
    if {$source eq "NULL" || $source_arrival eq ""} break
    set new_shift [expr {$source_arrival + $wire_ps * [lift_distance $driver $head] - $head_arrival}]
    set worst_new [expr {max(abs($earliest + $new_shift - $mean), abs($latest + $new_shift - $mean))}]
    if {$worst_new >= $worst_now - 5.0} {
      puts [format "eco lift: %s stays on %s: worst port register %.1f ps from the mean, %.1f a level up (predicted)" \
        [$head getName] [$net getName] $worst_now $worst_new]
      break
    }
    set pin [get_pins "[$head getName]/$head_pin"]
    disconnect_pin [get_nets [$net getName]] $pin
    connect_pin [get_nets [$source getName]] $pin
    lappend lift_nets [$net getName] [$source getName]
    incr lift_count
    puts [format "eco lift: %s/%s moves from %s to %s above %s: worst port register below from %.1f to %.1f ps off the mean (predicted, shift %+.1f ps)" \
      [$head getName] $head_pin [$net getName] [$source getName] [$driver getName] $worst_now $worst_new $new_shift]
    set shift $new_shift
  }
}
puts "eco lift: $lift_count levels lifted"

# Tile clock offset, as the tree stage sets it (tile_clock_offset.tcl), at
# TILE_CLOCK_OFFSET_PS. The round's repair leaves it (ECO_TILE_CLOCK_OFFSET
# 0), since its delay buffers would take the names of the first round's.
source flow/scripts/tile_clock_offset.tcl
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::tile_clock_pins [$inst findITerm clk]
  }
}
tile_clock_offset lift {} {}

# legalisation of the new cells only
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  if {![info exists place($name)] || $place($name) ne [list [$inst getLocation] [$master getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets whose loads changed and the nets of the new cells lose their
# wires.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $lift_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco lift: [llength $changed] new cells, [dict size $touched] nets to be routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental
write_db $::env(BUILD_DIR)/$eco_out.odb
