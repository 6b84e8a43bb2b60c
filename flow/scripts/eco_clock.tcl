# Routed-database ECO, clock session: clock network edits on the extracted
# wires of the round before, ahead of a round's repair (eco.tcl), which
# then reads this session's database (ECO_OUT) with the round before's
# parasitics. The edits come first so that the round's hold repair sees
# the clock arrivals that they give. The nets that they change lose their
# wires and are routed globally here; the round's detailed route takes
# them with its own. ECO_IN names the round before, ECO_OUT this session's
# database.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/$eco_in.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
read_spef $::env(BUILD_DIR)/$eco_in.spef
read_sdc $::env(SDC)

# places and masters of every cell before the edits
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
# nets whose loads changed by netlist edits, routed again
set eco_extra_nets {}
set eco_clock_count 0
proc eco_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
# clock network walks
# the driver instance of a net, or ""
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# the port registers and the nets below a clock pin's instance
proc eco_below {inst port_names} {
  set regs {}
  set nets {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach one $frontier {
      if {[dict exists $port_names [$one getName]]} {
        lappend regs $one
      }
      if {![port_skew_is_buffer $one] && ![port_skew_is_gate $one]} continue
      set out [port_skew_output_net $one]
      if {$out eq "NULL"} continue
      dict set nets [$out getName] 1
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set frontier $next
  }
  return [list $regs $nets]
}


# the port skew procedures and the clock tree, without their rounds
set ::env(PORT_SKEW_ROUNDS) 0
set ::port_skew_estimate {}
source flow/scripts/port_skew.tcl

global_route -start_incremental

# port registers by clock gate, and the mean arrival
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
set wire_ps $::env(PORT_SKEW_WIRE_PS_PER_UM)
set port_names {}
foreach inst $port_skew_flops {
  dict set port_names [$inst getName] 1
}
# the clock gate above each port register, through buffers
set gate_regs {}
foreach inst $port_skew_flops {
  set up $inst
  set pin_name CLK
  for {set k 0} {$k < 20} {incr k} {
    set net [[$up findITerm $pin_name] getNet]
    if {$net eq "NULL"} break
    set up [eco_driver $net]
    if {$up eq ""} break
    if {[port_skew_is_gate $up]} {
      dict lappend gate_regs [$up getName] $inst
      break
    }
    if {![port_skew_is_buffer $up]} break
    set pin_name A
  }
}

# 1. Late clock gates. Moving single late registers onto their gate's
# output net overloads it, and the buffer that the slew then needs takes
# them back. Where ECO_PORT_GATE_LATE_PS is set, a clock gate whose port
# registers all arrive later than the mean by more than that has the port
# skew delay buffers above it (*_skew_buffer_*, up through buffers only)
# taken out, nearest the gate first, while that brings the worst port
# register below nearer the mean by more than 5 ps. The buffer's loads
# move to its input net. The predicted shift is the input's arrival plus
# PORT_SKEW_WIRE_PS_PER_UM over the distance from the buffer to each load,
# less the load's arrival now.
set gate_late [eco_setting ECO_PORT_GATE_LATE_PS 0]
set eco_gate_bypasses 0
if {$gate_late > 0} {
  set late_gates {}
  dict for {name regs} $gate_regs {
    set earliest ""
    foreach reg $regs {
      set value [port_skew_arrival $reg]
      if {$value eq ""} continue
      if {$earliest eq "" || $value < $earliest} {
        set earliest $value
      }
    }
    if {$earliest ne "" && $earliest - $mean > $gate_late} {
      lappend late_gates $name
      puts [format "eco: clock gate %s: %d port registers, the earliest %+.1f ps from the mean %.1f" \
        $name [llength $regs] [expr {$earliest - $mean}] $mean]
    }
  }
  foreach name $late_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} continue
    set up $gate
    set pin_name CLK
    for {set k 0} {$k < 20} {incr k} {
      set net [[$up findITerm $pin_name] getNet]
      if {$net eq "NULL"} break
      set driver [eco_driver $net]
      if {$driver eq "" || ![port_skew_is_buffer $driver]} break
      set pin_name A
      set up $driver
      if {![string match *_skew_buffer_* [$driver getName]]} continue
      set in_net [[$driver findITerm A] getNet]
      if {$in_net eq "NULL"} break
      set in_arrival [port_skew_input_arrival [$driver findITerm A]]
      if {$in_arrival eq ""} break
      lassign [$driver getLocation] bx by
      # the loads' predicted shifts, and the port registers below each
      set worst_now 0.0
      set worst_new 0.0
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_arrival [port_skew_input_arrival $iterm]
        if {$load_arrival eq ""} continue
        lassign [eco_xy $iterm] lx ly
        set shift [expr {$in_arrival + $wire_ps * (abs($lx - $bx) + abs($ly - $by)) / $dbu - $load_arrival}]
        lappend loads [list [eco_pin $iterm] [$load getName] $shift]
        lassign [eco_below $load $port_names] regs below
        foreach reg $regs {
          set value [port_skew_arrival $reg]
          if {$value eq ""} continue
          set worst_now [expr {max($worst_now, abs($value - $mean))}]
          set worst_new [expr {max($worst_new, abs($value + $shift - $mean))}]
        }
      }
      if {![llength $loads] || $worst_new >= $worst_now - 5.0} {
        puts [format "eco: %s above %s stays: worst port register %.1f ps from the mean, %.1f without it (predicted)" \
          [$driver getName] $name $worst_now $worst_new]
        break
      }
      set driver_name [$driver getName]
      set out_net [get_nets [$net getName]]
      set in_sta [get_nets [$in_net getName]]
      foreach entry $loads {
        lassign $entry pin
        disconnect_pin $out_net $pin
        connect_pin $in_sta $pin
      }
      disconnect_pin $in_sta [get_pins $driver_name/A]
      disconnect_pin $out_net [get_pins $driver_name/Y]
      delete_instance [get_cells $driver_name]
      delete_net $out_net
      lappend eco_extra_nets [$in_net getName]
      incr eco_gate_bypasses
      puts [format "eco: %s above %s taken out, its %d loads onto %s: worst port register below from %.1f to %.1f ps off the mean (predicted, shift %s)" \
        $driver_name $name [llength $loads] [$in_net getName] $worst_now $worst_new \
        [join [lmap entry $loads {format %+.1f [lindex $entry 2]}] ", "]]
      # the next buffer up is read from the input net
      set up [lindex [lindex $loads 0] 1]
      set up [$block findInst $up]
    }
  }
  puts "eco: [llength $late_gates] late clock gates, $eco_gate_bypasses port skew buffers taken out above them"
}

# 2. Clock pin slew. A buffer in series would make the port registers on
# a slow net late by its delay. Where ECO_CLOCK_PIN_SPLIT_PS is set, a
# clock net driven by a buffer, with at least four registers and a
# register clock pin over that slew, gets a second buffer of the driver's
# master on the driver's input net. The registers are split in two halves
# along the wider side of their spread, and the half further from the
# driver moves to the new buffer, placed at that half's mean place.
set split_slew [eco_setting ECO_CLOCK_PIN_SPLIT_PS 0]
set eco_split_buffers 0
# the mean place of a list of {iterm x y}
proc eco_spread_centre {group} {
  set cx 0
  set cy 0
  foreach entry $group {
    incr cx [lindex $entry 1]
    incr cy [lindex $entry 2]
  }
  return [list [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]]
}
if {$split_slew > 0} {
  set split_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $split_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set split_nets [$net getName] [format %.1f $slew]
    }
  }
  dict for {name slew} $split_nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts "eco: clock net $name: up to $slew ps, not driven by a buffer, left as it is"
      continue
    }
    set driver_inst [$driver getInst]
    set source [[$driver_inst findITerm A] getNet]
    set regs {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [eco_xy $iterm] x y
      lappend regs [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $regs] < 4 || $source eq "NULL"} {
      puts "eco: clock net $name: up to $slew ps, [llength $regs] registers, left as it is"
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set regs [lsort -integer -index $axis $regs]
    set half [expr {[llength $regs] / 2}]
    set low [lrange $regs 0 [expr {$half - 1}]]
    set high [lrange $regs $half end]
    lassign [eco_xy $driver] dx dy
    lassign [eco_spread_centre $low] lx ly
    lassign [eco_spread_centre $high] hx hy
    set far [expr {abs($lx - $dx) + abs($ly - $dy) > abs($hx - $dx) + abs($hy - $dy) ? $low : $high}]
    lassign [eco_spread_centre $far] fx fy
    incr eco_clock_count
    set new_name eco_clock_split_$eco_clock_count
    set new_net_name eco_clock_split_net_$eco_clock_count
    # the far half onto the driver's input net, then the new buffer in
    # front of it there
    set far_pins {}
    foreach entry $far {
      set pin [eco_pin [lindex $entry 0]]
      disconnect_pin [get_nets $name] $pin
      connect_pin [get_nets [$source getName]] $pin
      lappend far_pins $pin
    }
    insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -net [get_nets [$source getName]] \
      -load_pins $far_pins -buffer_name $new_name -net_name $new_net_name
    set new_inst ""
    set new_net [[sta::sta_to_db_pin [lindex $far_pins 0]] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_inst [$iterm getInst]
      }
    }
    if {$new_inst eq "" || $new_inst eq $driver_inst || [$new_net getName] eq [$source getName]} {
      error "eco: no second driver was inserted on $name"
    }
    set new_name [$new_inst getName]
    $new_inst setLocation $fx $fy
    $new_inst setPlacementStatus PLACED
    lappend eco_extra_nets $name [$source getName]
    incr eco_split_buffers
    puts [format "eco: clock net %s: %d registers up to %s ps of clock slew; %d of them, %.0f um from the driver on average, move to %s on %s" \
      $name [llength $regs] $slew [llength $far] [expr {(abs($fx - $dx) + abs($fy - $dy)) / $dbu}] $new_name [$source getName]]
  }
  puts "eco: $eco_split_buffers clock nets split for clock pins over $split_slew ps of slew"
}

# 3. Early clock gates. Where ECO_PORT_GATE_EARLY_PS is set, a clock gate
# whose port registers all arrive earlier than the mean by more than that
# gets a clock buffer (PORT_SKEW_BUFFER) beside it, ahead of its clock
# pin, counted as PORT_SKEW_TAP_PS, where that brings the worst of them
# nearer the mean by more than 5 ps. The gate's tree stays as it is.
set gate_early [eco_setting ECO_PORT_GATE_EARLY_PS 0]
set eco_gate_buffers 0
if {$gate_early > 0} {
  set delay $::env(PORT_SKEW_TAP_PS)
  dict for {name regs} $gate_regs {
    set values {}
    foreach reg $regs {
      set value [port_skew_arrival $reg]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$mean - $latest <= $gate_early} continue
    set worst_now [expr {max(abs($earliest - $mean), abs($latest - $mean))}]
    set worst_new [expr {max(abs($earliest + $delay - $mean), abs($latest + $delay - $mean))}]
    if {$worst_new >= $worst_now - 5.0} {
      puts [format "eco: clock gate %s stays: %d port registers %.1f ps from the mean, %.1f with a buffer (predicted)" \
        $name [llength $values] $worst_now $worst_new]
      continue
    }
    set gate [$block findInst $name]
    set source [[$gate findITerm CLK] getNet]
    incr eco_clock_count
    insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -net [get_nets [$source getName]] \
      -load_pins [list [get_pins "$name/CLK"]] \
      -buffer_name eco_gate_buffer_$eco_clock_count -net_name eco_gate_net_$eco_clock_count
    set buffer [eco_driver [[$gate findITerm CLK] getNet]]
    if {$buffer eq "" || [[$gate findITerm CLK] getNet] eq $source || ![port_skew_is_buffer $buffer]} {
      error "eco: no buffer was inserted ahead of $name"
    }
    lassign [$gate getLocation] gx gy
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    lappend eco_extra_nets [$source getName]
    incr eco_gate_buffers
    puts [format "eco: clock gate %s: %d port registers %.1f to %.1f ps before the mean, take %s ahead of the gate: worst from %.1f to %.1f ps off the mean (predicted)" \
      $name [llength $values] [expr {$mean - $latest}] [expr {$mean - $earliest}] [$buffer getName] $worst_now $worst_new]
  }
  puts "eco: $eco_gate_buffers clock buffers ahead of early clock gates"
}

# Legalisation of the new cells only: every other cell is locked.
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

# The changed nets and the nets of the new cells lose their wires.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $eco_extra_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco clock: [llength $changed] new cells, [dict size $touched] nets to be routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental
if {$eco_gate_bypasses == 0 && $eco_split_buffers == 0 && $eco_gate_buffers == 0} {
  puts "eco clock: no edit was made"
}
write_db $::env(BUILD_DIR)/$eco_out.odb
