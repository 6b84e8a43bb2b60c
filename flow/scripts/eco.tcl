# Routed-database ECO, first session: repairs on the extracted wires,
# legalisation of the new and changed cells only, and global routing of
# the nets that they touch. eco_route.tcl then routes them in detail.
# ECO_IN names the routed database and its parasitics (9_route, or the
# round before), ECO_OUT the round (9_eco, 9_eco2).
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "9_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "9_eco"}]
set corners {ss ff}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/$eco_in.odb
source flow/scripts/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A level without the ECO takes its routed database as it stands.
if {!$::env(ECO_ENABLE)} {
  write_db $::env(BUILD_DIR)/${eco_out}_place.odb
  exit
}

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Timing and slew on the routed wires, which the estimates of global
# routing read short.
read_spef $::env(BUILD_DIR)/$eco_in.spef

# The port budgets count from the mean clock arrival that the constraints
# read, so they are read again on the extracted wires.
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_out}_electrical_before.rpt
puts "eco: before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# places and masters of every cell before the repair
foreach inst [$block getInsts] {
  set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# 1. Long clock wires. The port skew step's moves and taps leave some
# leaf nets of the top's clock long (a port register 210 um from its
# buffer had 256 ps of clock slew at TT on the third pass). On each clock
# net with a load whose slew exceeds ECO_CLOCK_SLEW_PS at a loaded corner,
# each load further than ECO_CLOCK_REACH_UM from its net's driver is reached
# through a chain of clock buffers (ECO_CLOCK_BUFFER), one every
# ECO_CLOCK_STEP_UM along the line from the driver to the mean place of
# its group of loads (loads within ECO_CLOCK_GROUP_UM of the furthest).
set clock_reach [expr {[eco_setting ECO_CLOCK_REACH_UM 0] * $dbu}]
set clock_step [expr {[eco_setting ECO_CLOCK_STEP_UM 80] * $dbu}]
set clock_group [expr {[eco_setting ECO_CLOCK_GROUP_UM 30] * $dbu}]
set clock_buffer [eco_setting ECO_CLOCK_BUFFER BUFx12_ASAP7_75t_L]
set clock_slew [eco_setting ECO_CLOCK_SLEW_PS 0]
set eco_clock_count 0
set eco_clock_loads {}
# nets whose loads changed by netlist edits, routed again
set eco_extra_nets {}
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
# Chains of buffers from a net's driver to its far loads: the loads further
# than reach from the driver, in groups within group of the furthest, each
# group reached through buffers one every step along the line from the
# driver to the group's mean place. Returns the number of buffers.
# A tile's pins are left out where skip_blocks is 1 (a clock net: the tile's
# clock pin keeps its wire, since its insertion delay is the tile's).
proc eco_chains {net reach step group_size buffer prefix counter_name skip_blocks {loads_name ""}} {
  upvar #0 $counter_name counter
  if {$loads_name ne ""} {
    upvar #0 $loads_name loads_list
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [eco_xy $driver] dx dy
  set far {}
  foreach iterm $loads {
    if {$skip_blocks && [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [eco_xy $iterm] x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$d > $reach} {
      lappend far [list $d $iterm $x $y]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set inserted 0
  while {[llength $far]} {
    lassign [lindex $far 0] d0 i0 x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry d iterm x y
      if {abs($x - $x0) + abs($y - $y0) <= $group_size} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach entry $group {
      lassign $entry d iterm x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [eco_pin $iterm]
      if {$loads_name ne ""} {
        lappend loads_list [eco_pin $iterm]
      }
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    # the buffer nearest the loads first, then back towards the driver
    set load_pins $pins
    set net_name $name
    for {set k $count} {$k >= 1} {incr k -1} {
      set x [expr {round($dx + ($cx - $dx) * $k / $count)}]
      set y [expr {round($dy + ($cy - $dy) * $k / $count)}]
      incr counter
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $load_pins \
        -buffer_name ${prefix}_buffer_$counter -net_name ${prefix}_net_$counter
      set new_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
      if {[$new_net getName] eq $net_name} {
        error "eco: no buffer was inserted on $net_name"
      }
      set new_buffer ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set new_buffer [$iterm getInst]
        }
      }
      $new_buffer setLocation $x $y
      $new_buffer setPlacementStatus PLACED
      set net_name [$net getName]
      set load_pins [list [get_pins "[$new_buffer getName]/A"]]
    }
    puts "eco: net $name: [llength $group] loads [format %.0f [expr {$length / $dbu}]] um away through $count buffers"
  }
  return $inserted
}
# A daisy chain of buffers from a net's driver through its far loads: the
# loads further than reach from the driver, in groups within group_size,
# each group taking a buffer at its mean place that also drives the next
# group's buffer, nearest group first; a stretch longer than step between
# two buffers takes repeaters along it. Unlike eco_chains, one trunk serves
# every group, so a net along a channel to three tiles takes three buffers,
# not three parallel chains. Returns the number of buffers.
proc eco_daisy {net reach step group_size buffer prefix counter_name} {
  upvar #0 $counter_name counter
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [eco_xy $driver] dx dy
  set far {}
  foreach iterm $loads {
    lassign [eco_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  # groups in the order of the trunk: each next group is the one nearest
  # the last group's place
  set groups {}
  set px $dx
  set py $dy
  while {[llength $far]} {
    set best -1
    set best_d 1e30
    set i 0
    foreach entry $far {
      lassign $entry iterm x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < $best_d} {
        set best_d $d
        set best $i
      }
      incr i
    }
    lassign [lindex $far $best] i0 x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $x0) + abs($y - $y0) <= $group_size} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set cx 0.0
    set cy 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    lappend groups [list $group $cx $cy]
    set px $cx
    set py $cy
  }
  # buffers from the last group back to the driver: each drives its group
  # and the buffer after it
  set inserted 0
  set next_pin ""
  set places {}
  for {set g [expr {[llength $groups] - 1}]} {$g >= 0} {incr g -1} {
    lassign [lindex $groups $g] group cx cy
    if {$g > 0} {
      lassign [lindex $groups [expr {$g - 1}]] - ax ay
    } else {
      set ax $dx
      set ay $dy
    }
    set pins {}
    foreach entry $group {
      lappend pins [eco_pin [lindex $entry 0]]
    }
    if {$next_pin ne ""} {
      lappend pins $next_pin
    }
    # the group's buffer, then repeaters back towards the one before
    set length [expr {abs($cx - $ax) + abs($cy - $ay)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set k $count} {$k >= 1} {incr k -1} {
      set x [expr {round($ax + ($cx - $ax) * $k / $count)}]
      set y [expr {round($ay + ($cy - $ay) * $k / $count)}]
      incr counter
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
        -buffer_name ${prefix}_buffer_$counter -net_name ${prefix}_net_$counter
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      if {[$new_net getName] eq $name} {
        error "eco: no buffer was inserted on $name"
      }
      set new_buffer ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set new_buffer [$iterm getInst]
        }
      }
      $new_buffer setLocation $x $y
      $new_buffer setPlacementStatus PLACED
      set pins [list [get_pins "[$new_buffer getName]/A"]]
    }
    set next_pin [lindex $pins 0]
    lappend places [format "%d loads at %.0f um" [llength $group] [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]]
  }
  puts "eco: net $name: $inserted buffers through [llength $groups] groups ([join [lreverse $places] {, }])"
  return $inserted
}
if {$clock_reach > 0} {
  set clock_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_slew} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set clock_nets [$net getName] $net
    }
  }
  puts "eco: [dict size $clock_nets] clock nets with a clock pin over $clock_slew ps of slew"
  set eco_clock_total 0
  dict for {name net} $clock_nets {
    incr eco_clock_total [eco_chains $net $clock_reach $clock_step $clock_group $clock_buffer \
      eco_clock eco_clock_count 1 eco_clock_loads]
  }
  puts "eco: $eco_clock_total clock buffers on long clock wires"
}

# 1b. Late port registers. The first round's clock chains start at the
# leaf net that already reached their registers late, and add a buffer's
# delay a stage: on the fourth pass 7 of 467 port registers ended up to
# 113.3 ps from the mean clock arrival at SS, against 62.5. Where
# ECO_PORT_LATE_PS is set (a round on an extracted database that holds the
# chains' own wires), each port register later than the mean of all the
# clock's registers by more than that is brought forward: its chain's first
# buffer (or the register itself, where no chain leads to it) moves to
# another clock net of the same branch within ECO_PORT_RADIUS_UM whose
# loads arrive earlier, so that the chain's registers come nearest the
# mean. The new arrival is predicted from the extracted arrivals, with
# PORT_SKEW_WIRE_PS_PER_UM for the new wire; the chain keeps its buffers,
# so the clock slew stays as it was.
set port_late [eco_setting ECO_PORT_LATE_PS 0]
set eco_port_moves 0
if {$port_late > 0} {
  # the port skew procedures, without their rounds
  set ::env(PORT_SKEW_ROUNDS) 0
  set ::port_skew_estimate {}
  source flow/scripts/port_skew.tcl
  set tree [port_skew_tree]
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
  set radius [eco_setting ECO_PORT_RADIUS_UM 40]
  # ECO_PORT_TAP_GATE: a late register that no net within reach brings
  # nearer taps its clock gate's output net
  set tap_gate [eco_setting ECO_PORT_TAP_GATE 0]
  set eco_port_taps 0
  set wire_ps $::env(PORT_SKEW_WIRE_PS_PER_UM)
  set port_names {}
  set late {}
  foreach inst $port_skew_flops {
    dict set port_names [$inst getName] 1
    set value [port_skew_arrival $inst]
    if {$value ne "" && $value - $mean > $port_late} {
      lappend late [list $value $inst]
    }
  }
  set late [lsort -real -decreasing -index 0 $late]
  puts [format "eco: mean clock arrival %.1f ps over %d registers; %d port registers later by more than %s ps" \
    $mean $count [llength $late] $port_late]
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
  set done {}
  foreach entry $late {
    lassign $entry value reg
    if {[dict exists $done [$reg getName]]} continue
    # the heads to try: the register itself, and the first buffer of the
    # clock chain above it
    set heads [list $reg]
    set head $reg
    while 1 {
      if {[port_skew_is_buffer $head]} {
        set net [[$head findITerm A] getNet]
      } else {
        set net [[port_skew_clock_iterm $head] getNet]
      }
      if {$net eq "NULL"} break
      set up [eco_driver $net]
      if {$up eq "" || ![string match eco_clock_buffer* [$up getName]]} break
      set head $up
    }
    if {$head ne $reg} {
      lappend heads $head
    }
    set best ""
    foreach head $heads {
      set pin_name [expr {[port_skew_is_buffer $head] ? "A" : "CLK"}]
      set head_pin [get_pins "[$head getName]/$pin_name"]
      set head_arrival [get_property $head_pin arrival_max_rise]
      set source [[$head findITerm $pin_name] getNet]
      if {$source eq "NULL" || ![dict exists $tree [$source getName]]} continue
      lassign [eco_below $head $port_names] regs below
      set arrivals {}
      foreach one $regs {
        lappend arrivals [port_skew_arrival $one]
      }
      set worst 0.0
      foreach a $arrivals {
        set worst [expr {max($worst, abs($a - $mean))}]
      }
      if {$best eq ""} {
        set best [list $worst "" $head $pin_name $source $regs 0.0 $worst]
      }
      set branch [dict get $tree [$source getName] branch]
      dict for {name info} $tree {
        if {[dict get $info branch] ne $branch || $name eq [$source getName]} continue
        if {[dict exists $below $name]} continue
        if {[dict get $info macro] || [dict get $info loads] >= $::env(PORT_SKEW_FANOUT)} continue
        set distance [port_skew_distance $head [dict get $info points]]
        if {$distance > $radius} continue
        set shift [expr {[dict get $info arrival] + $wire_ps * $distance - $head_arrival}]
        set cost 0.0
        foreach a $arrivals {
          set cost [expr {max($cost, abs($a + $shift - $mean))}]
        }
        if {$cost < [lindex $best 0] - 5.0} {
          set best [list $cost $name $head $pin_name $source $regs $shift $worst]
        }
      }
    }
    lassign $best cost name head pin_name source regs shift worst
    foreach one $regs {
      dict set done [$one getName] 1
    }
    if {$name eq "" && $tap_gate} {
      # No net within reach: the chain's head (or the register) taps the
      # output net of its branch's clock gate, next to the gate. On the
      # fifth pass res_data[96]_reg, beside tile 9, hung on a chain whose
      # first buffer legalisation had put 38 um off the line from the
      # gate's tree root (the line runs over the tile); the register was
      # 90.7 ps after the mean at SS, and no net of its branch lay within
      # 40 um. The tapped wire runs over the tile on the upper layers.
      # Predicted arrival: the gate net's loads' arrival, PORT_SKEW_TAP_PS
      # for the buffer and PORT_SKEW_WIRE_PS_PER_UM for the wire from the
      # gate to each register.
      set head [lindex $heads end]
      set gate ""
      set up $head
      for {set k 0} {$k < 20} {incr k} {
        set pin_name [expr {[port_skew_is_buffer $up] ? "A" : "CLK"}]
        set net [[$up findITerm $pin_name] getNet]
        if {$net eq "NULL"} break
        set up [eco_driver $net]
        if {$up eq ""} break
        if {[port_skew_is_gate $up]} {
          set gate $up
          break
        }
        if {![port_skew_is_buffer $up]} break
      }
      if {$gate ne ""} {
        set gate_net [port_skew_output_net $gate]
        set gate_arrival ""
        foreach iterm [$gate_net getITerms] {
          if {[$iterm isInputSignal]} {
            set a [port_skew_input_arrival $iterm]
            if {$a ne "" && ($gate_arrival eq "" || $a > $gate_arrival)} {
              set gate_arrival $a
            }
          }
        }
        lassign [$gate getLocation] gx gy
        lassign [eco_below $head $port_names] regs below
        set cost 0.0
        foreach one $regs {
          lassign [$one getLocation] rx ry
          set a [expr {$gate_arrival + $::env(PORT_SKEW_TAP_PS) + $wire_ps * (abs($rx - $gx) + abs($ry - $gy)) / $dbu}]
          set cost [expr {max($cost, abs($a - $mean))}]
        }
        set worst [expr {$best eq "" ? abs($value - $mean) : [lindex $best 0]}]
        if {$gate_arrival ne "" && $cost < $worst - 5.0} {
          set pin_name [expr {[port_skew_is_buffer $head] ? "A" : "CLK"}]
          set source [[$head findITerm $pin_name] getNet]
          set pin [get_pins "[$head getName]/$pin_name"]
          disconnect_pin [get_nets [$source getName]] $pin
          connect_pin [get_nets [$gate_net getName]] $pin
          if {[port_skew_is_buffer $head]} {
            set tap_buffer $head
          } else {
            incr eco_clock_count
            insert_buffer -buffer_cell $clock_buffer -net [get_nets [$gate_net getName]] -load_pins [list $pin] \
              -buffer_name eco_clock_buffer_$eco_clock_count -net_name eco_clock_net_$eco_clock_count
            set tap_buffer [eco_driver [[$head findITerm $pin_name] getNet]]
            if {$tap_buffer eq "" || $tap_buffer eq $gate} {
              error "eco: no buffer was inserted on [$gate_net getName]"
            }
          }
          $tap_buffer setLocation $gx $gy
          $tap_buffer setPlacementStatus PLACED
          lappend eco_extra_nets [$source getName] [$gate_net getName]
          foreach one $regs {
            dict set done [$one getName] 1
          }
          incr eco_port_moves
          incr eco_port_taps
          puts [format "eco: %s taps %s through %s: %d port registers from %.1f to %.1f ps off the mean (predicted)" \
            [$head getName] [$gate_net getName] [$tap_buffer getName] [llength $regs] $worst $cost]
          continue
        }
      }
    }
    if {$name eq ""} {
      puts [format "eco: port register %s stays %+.1f ps from the mean: no clock net within %s um brings it nearer" \
        [$reg getName] [expr {$value - $mean}] $radius]
      continue
    }
    set pin [get_pins "[$head getName]/$pin_name"]
    disconnect_pin [get_nets [$source getName]] $pin
    connect_pin [get_nets $name] $pin
    lappend eco_extra_nets [$source getName] $name
    dict set tree $name loads [expr {[dict get $tree $name loads] + 1}]
    incr eco_port_moves
    puts [format "eco: %s/%s moves from %s to %s: %d port registers from %.1f to %.1f ps off the mean (predicted, shift %+.1f ps)" \
      [$head getName] $pin_name [$source getName] $name [llength $regs] $worst $cost $shift]
  }
  puts "eco: $eco_port_moves clock pins moved for late port registers, $eco_port_taps of them onto a clock gate's output net"
}

# 1e. Tile clock offset. The top's registers are held TILE_CLOCK_OFFSET_PS
# behind the tile clock pins (tile_clock_offset.tcl). Where
# ECO_TILE_CLOCK_OFFSET is 1, delay buffers at the clk port set it again on
# the extracted wires, which read the trunk and the register tree
# differently from the tree stage's estimate.
if {[eco_setting ECO_TILE_CLOCK_OFFSET 0]} {
  source flow/scripts/tile_clock_offset.tcl
  set ::tile_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::tile_clock_pins [$inst findITerm clk]
    }
  }
  tile_clock_offset eco {} {}
}

# 1d. Clock pin slew. The fifth pass's second round moved ten registers
# onto their clock gate's own output net (an ICGx1 that drove only its
# tree's root buffer), where their clock pins read 104.7 ps of slew at SS
# and 68.5 ps at TT, against 60 (the other clock pins: 56.0 ps at SS at
# most). Where ECO_CLOCK_PIN_SLEW_PS is set, each clock net with a
# register's clock pin over it at a loaded corner gets a clock buffer
# (ECO_CLOCK_PIN_BUFFER) beside the net's driver, which then drives the
# net's registers; the net's buffers and gates keep their wire, and the
# driver (the gate, a weak cell) sees a short wire.
set pin_slew [eco_setting ECO_CLOCK_PIN_SLEW_PS 0]
set eco_pin_buffers 0
if {$pin_slew > 0} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $pin_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set slow_nets [$net getName] [format %.1f $slew]
    }
  }
  set pin_buffer [eco_setting ECO_CLOCK_PIN_BUFFER BUFx12_ASAP7_75t_L]
  dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    set pins {}
    set cx 0
    set cy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      lappend pins [eco_pin $iterm]
      lassign [eco_xy $iterm] x y
      incr cx $x
      incr cy $y
    }
    if {![llength $pins]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [eco_xy $driver] dx dy
    set cx [expr {$cx / [llength $pins]}]
    set cy [expr {$cy / [llength $pins]}]
    incr eco_clock_count
    insert_buffer -buffer_cell $pin_buffer -net [get_nets $name] -load_pins $pins \
      -buffer_name eco_clock_buffer_$eco_clock_count -net_name eco_clock_net_$eco_clock_count
    set new_buffer ""
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_buffer [$iterm getInst]
      }
    }
    if {[$new_net getName] eq $name || $new_buffer eq ""} {
      error "eco: no buffer was inserted on $name"
    }
    $new_buffer setLocation $dx $dy
    $new_buffer setPlacementStatus PLACED
    lappend eco_extra_nets $name
    incr eco_pin_buffers
    puts [format "eco: clock net %s: %d registers up to %s ps of clock slew, %.0f um from the driver on average, take %s" \
      $name [llength $pins] $slew [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}] [$new_buffer getName]]
  }
  puts "eco: $eco_pin_buffers clock buffers for clock pins over $pin_slew ps of slew"
}

# 1c. Long data nets. repair_design buffers on its own estimate of the
# wires, which reads the routed wires short: on the fourth pass three nets
# that run along the channels to three or four tiles' inputs (net3893,
# 180 um with 68 fF of wire) stayed over the 320 ps slew limit at SS after
# both rounds. Where ECO_DATA_SLEW_PS is set, each data net with a pin over
# that slew on the extracted wires gets a daisy chain of buffers
# (ECO_DATA_BUFFER, eco_daisy) through its loads further than
# ECO_DATA_REACH_UM from the driver, in groups within ECO_DATA_GROUP_UM,
# with repeaters on stretches longer than ECO_DATA_STEP_UM.
set data_slew [eco_setting ECO_DATA_SLEW_PS 0]
set eco_data_count 0
if {$data_slew > 0} {
  # the clock networks, from the clock ports through buffers, inverters and
  # gates, which the clock chains above serve
  set clock_network {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $clock_network [$net getName]]} continue
      dict set clock_network [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set data_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_network [$net getName]]} continue
    set worst 0.0
    set has_driver 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set has_driver 1
      }
      # A tile's pins carry no slew limit in its timing view, and sign-off
      # measures none there: the tiles' inputs on the long nets from the
      # hub read up to 1,051.5 ps at SS on the third pass's routed wires
      # (u_hub.cfg_row[2].write_q at pair_tile[11].u_tile/cfg_write), with
      # 107.1 ps at the driver. They are left out here.
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set pin [eco_pin $iterm]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$has_driver && $worst > $data_slew} {
      lappend data_nets [list $worst $net]
    }
  }
  puts "eco: [llength $data_nets] data nets with a pin over $data_slew ps of slew"
  set data_reach [expr {[eco_setting ECO_DATA_REACH_UM 40] * $dbu}]
  set data_step [expr {[eco_setting ECO_DATA_STEP_UM 80] * $dbu}]
  set data_group [expr {[eco_setting ECO_DATA_GROUP_UM 30] * $dbu}]
  set data_buffer [eco_setting ECO_DATA_BUFFER BUFx8_ASAP7_75t_R]
  set eco_data_total 0
  foreach entry [lsort -real -decreasing -index 0 $data_nets] {
    lassign $entry worst net
    puts [format "eco: data net %s: %.1f ps" [$net getName] $worst]
    incr eco_data_total [eco_daisy $net $data_reach $data_step $data_group $data_buffer \
      eco_data_[regsub {^9_} $eco_out {}] eco_data_count]
  }
  puts "eco: $eco_data_total buffers on long data nets"
}

# 2. Slew and capacitance.
repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN 0]

# 3. Hold buffers on setup-failing paths. Hold buffers put in at the tree
# stage, where a port register's clock was late, stay on the port path
# when the port skew rounds bring that clock to the mean; the third pass
# then missed setup at SS from tx_valid by up to 99.5 ps with 16 hold
# buffers on the path and 89.7 ps of hold slack at FF. A hold buffer
# (named hold*) on a failing setup path is removed where the path's hold
# slack through it, at every loaded corner, stays above HOLD_MARGIN_PS
# plus ECO_TRIM_GUARD_PS (its own delay and the rerouted wire).
set trim_guard [expr {$::env(HOLD_MARGIN_PS) + [eco_setting ECO_TRIM_GUARD_PS 0]}]
# remove_buffers refuses these buffers (RSZ-0097, as port buffers), so
# the loads move to the buffer's input net by netlist edits; that net
# is routed again.
proc eco_unbuffer {name} {
  set in_net [get_nets -quiet -of_objects [get_pins $name/A]]
  set out_net [get_nets -quiet -of_objects [get_pins $name/Y]]
  if {$in_net eq "" || $out_net eq ""} {
    return 0
  }
  # a net on a port keeps its driver
  if {[llength [get_ports -quiet -of_objects $out_net]]} {
    return 0
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $out_net] {
    if {[get_full_name $pin] ne "$name/Y"} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    disconnect_pin $out_net $pin
    connect_pin $in_net $pin
  }
  disconnect_pin $in_net [get_pins $name/A]
  disconnect_pin $out_net [get_pins $name/Y]
  delete_instance [get_cells $name]
  delete_net $out_net
  lappend ::eco_extra_nets [get_full_name $in_net]
  return 1
}
set trimmed 0
# The search runs in the functional mode (scan_en held at 0), where the
# port paths are; with scan_en free, the scan enable's own paths lead.
if {[eco_setting ECO_TRIM_HOLD_BUFFERS 0]} {
  for {set round 1} {$round <= 100} {incr round} {
    # The paths are read into names first: a removal frees the search's
    # path ends.
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      set names {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[string match hold* $name]} {
          lappend names $name [get_full_name $pin]
        }
      }
      lappend failing [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $names]
    }
    set removed_now 0
    set done {}
    foreach entry $failing {
      lassign $entry endpoint setup names
      foreach {name pin} $names {
        if {[dict exists $done $name]} continue
        dict set done $name 1
        if {[llength [get_cells -quiet $name]] != 1} continue
        set hold_ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1]
        if {![llength $hold_ends]} continue
        set hold_slack [get_property [lindex $hold_ends 0] slack]
        if {$hold_slack > $trim_guard && [eco_unbuffer $name]} {
          incr trimmed
          incr removed_now
          puts "eco: removed $name (hold slack [format %.1f $hold_slack] ps, setup [format %.1f $setup] ps at $endpoint)"
          # one buffer a path a round, since the slacks change
          break
        }
      }
    }
    if {!$removed_now} break
  }
  puts "eco: $trimmed hold buffers removed from setup-failing paths"
}

# 4. Setup, then hold. Hold repair keeps setup unless
# ECO_HOLD_ALLOW_SETUP is 1.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
if {$::env(ECO_HOLD)} {
  if {!([info exists ::env(ECO_PORT_HOLD)] && $::env(ECO_PORT_HOLD))} {
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
  }
  unset_case_analysis [get_ports scan_en]
  # ECO_HOLD_SETUP_MARGIN_PS: setup slack that hold repair keeps
  if {[eco_setting ECO_HOLD_ALLOW_SETUP 1]} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin [eco_setting ECO_HOLD_SETUP_MARGIN_PS 0]
  }
  set_case_analysis 0 [get_ports scan_en]
}
puts "eco: after repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock arrivals of the loads that the clock buffers now drive
foreach pin $eco_clock_loads {
  puts "eco: clock arrival [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] ps"
}

# 5. Legalisation. With ECO_LOCK_UNCHANGED, the cells that kept their
# place and master are locked, so that only new and resized cells move,
# and the new and resized ones keep ECO_PAD_SITES sites free each side,
# so that their neighbours' pins keep an access point (the second and
# third passes' ECOs stopped on DRT-1231 at register pins beside new
# cells).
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
puts "eco: [llength $changed] new or changed cells"
if {[eco_setting ECO_LOCK_UNCHANGED 0]} {
  foreach inst $unchanged {
    $inst setPlacementStatus FIRM
  }
}
set pad [eco_setting ECO_PAD_SITES 0]
if {$pad > 0 && [llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {$inst getName}] -left $pad -right $pad
}
detailed_placement
if {$pad > 0 && [llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {$inst getName}] -left 0 -right 0
}
if {[eco_setting ECO_LOCK_UNCHANGED 0]} {
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Nets on new, resized or moved cells lose their wires and are routed again.
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {![info exists place($name)] || $place($name) ne [list [$inst getLocation] [$master getName]]} {
    lappend changed $inst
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
set neighbour_um [eco_setting ECO_NEIGHBOUR_UM 0]
if {$neighbour_um > 0} {
  set reach [expr {round($neighbour_um * $dbu)}]
  set bin [expr {20 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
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
# nets whose loads changed by netlist edits (hold buffers taken out)
foreach name $eco_extra_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to be routed again"
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt

write_db $::env(BUILD_DIR)/${eco_out}_place.odb
