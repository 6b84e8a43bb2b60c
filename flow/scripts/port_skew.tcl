# Port registers near the mean clock arrival.
#
# The port budgets count from the mean clock arrival over all the clock's
# registers (the constraints' reference register is the one nearest it),
# and sign-off holds each port register near that mean. The tree builder
# balances the whole clock, but the port registers sit in the edge strips
# and beside the tiles, far from the rest of the logic: some hang on long
# leaf wires with repair buffers (late), some on the trees of the port
# clock gates, which the builder balances only coarsely against the free
# tree (early or late by a gate at a time).
#
# Each round (PORT_SKEW_ROUNDS at most) measures the latest rising
# arrival at every register of PORT_SKEW_CLOCK, and moves the port
# registers off the mean by more than PORT_SKEW_TOLERANCE_PS:
# - a port clock gate whose registers are off as a group moves to another
#   clock net of the free tree, within PORT_SKEW_GATE_RADIUS_UM, whose loads
#   arrive where the group needs its gate;
# - a register moves to another clock net of its own branch (the free tree,
#   or its gate's tree), within PORT_SKEW_RADIUS_UM, whose loads arrive
#   nearest the mean, counting PORT_SKEW_WIRE_PS_PER_UM for the wire;
#   a net takes PORT_SKEW_FANOUT loads at most, and the nets that lead to
#   the tiles' clock pins take none;
# - an early register or gate with no such net gets a clock buffer
#   (PORT_SKEW_BUFFER) ahead of it, one a round, with the other early loads
#   of its net;
# - a late one with no such net taps a net within PORT_SKEW_TAP_RADIUS_UM
#   through a new clock buffer halfway along the wire, counted as
#   PORT_SKEW_TAP_PS.
# A late register that no net brings forward stays late, and the round's
# line shows it. Registers are named by the paths from
# PORT_SKEW_INPUTS and to PORT_SKEW_OUTPUTS that PORT_SKEW_CLOCK captures or
# launches. The nets whose loads changed are left in ::port_skew_nets for a
# stage that routes them again.
set port_skew_clock $::env(PORT_SKEW_CLOCK)
set port_skew_tolerance $::env(PORT_SKEW_TOLERANCE_PS)
set port_skew_radius $::env(PORT_SKEW_RADIUS_UM)
set port_skew_fanout $::env(PORT_SKEW_FANOUT)
set port_skew_block [ord::get_db_block]
set port_skew_dbu [$port_skew_block getDbUnitsPerMicron]
if {![info exists ::port_skew_nets]} {
  set ::port_skew_nets {}
}
# new buffers and nets are named <prefix>_buffer_N and <prefix>_net_N
if {![info exists ::port_skew_prefix]} {
  set ::port_skew_prefix port_skew
}
# The arrivals are read on ::port_skew_estimate, the placement estimate
# unless the stage names another; within a round, the buffering after a
# move reads the placement estimate, since the moved nets have no global
# route yet. Where ::port_skew_incremental is 1 (after
# global routing), each round's changed nets are routed again before the
# next round reads them.
if {![info exists ::port_skew_estimate]} {
  set ::port_skew_estimate {estimate_parasitics -placement}
}
if {![info exists ::port_skew_incremental]} {
  set ::port_skew_incremental 0
}
# Where ::port_skew_undo_moves is 1, a move that leaves its register or gate
# further off is undone in the next round (after global route; the tree
# stage keeps its moves).
if {![info exists ::port_skew_undo_moves]} {
  set ::port_skew_undo_moves 0
}

proc port_skew_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc port_skew_is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc port_skew_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_skew_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_skew_clock_iterm {inst} {
  return [$inst findITerm CLK]
}

# port registers and port clock gates, as db instances
proc port_skew_registers {} {
  set found {}
  # Each search's path ends are read before the next search, which frees them.
  foreach {direction ports pin_key clock_key} [list \
      -from $::env(PORT_SKEW_INPUTS) endpoint endpoint_clock \
      -to $::env(PORT_SKEW_OUTPUTS) startpoint startpoint_clock] {
    foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $path $clock_key]
      if {$clock eq "" || [get_full_name $clock] ne $::port_skew_clock} continue
      set cell [get_cells -quiet -of_objects [get_property $path $pin_key]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [port_skew_clock_iterm $inst] eq "NULL"} continue
      dict set found [$inst getName] $inst
    }
  }
  # registers on either side of the tiles' pins, where PORT_SKEW_TILE_PINS is 1
  if {[info exists ::env(PORT_SKEW_TILE_PINS)] && $::env(PORT_SKEW_TILE_PINS)} {
    set tile_inputs {}
    set tile_outputs {}
    foreach inst [$::port_skew_block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(clk|scan_)} $name] || [$iterm getNet] eq "NULL" \
            || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          lappend tile_inputs [get_pins "[$inst getName]/$name"]
        } else {
          lappend tile_outputs [get_pins "[$inst getName]/$name"]
        }
      }
    }
    foreach cell [concat \
        [get_fanin -to $tile_inputs -startpoints_only -flat -only_cells] \
        [get_fanout -from $tile_outputs -endpoints_only -flat -only_cells]] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![port_skew_is_flop $inst]} continue
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# latest rising arrival at an instance's clock pin, in ps
proc port_skew_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    return ""
  }
  return $value
}

proc port_skew_input_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    return ""
  }
  return $value
}

# The clock network from the clock's port, through buffers and gates. Each
# net gets its branch (the gate above it, or "free"), its loads' mean
# arrival and the places of its driver and loads.
proc port_skew_tree {} {
  set root [$::port_skew_block findBTerm $::port_skew_clock]
  set tree {}
  set ::port_skew_sinks {}
  set parent {}
  set macro {}
  set frontier [list [list [$root getNet] free ""]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net branch up
      dict set parent [$net getName] $up
      set points {}
      set arrivals {}
      set loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend points [$inst getLocation]
        if {![$iterm isInputSignal]} continue
        incr loads
        set value [port_skew_input_arrival $iterm]
        if {$value ne ""} {
          lappend arrivals $value
        }
        if {[[$inst getMaster] isBlock]} {
          # a net on the way to a tile's clock pin
          for {set name [$net getName]} {$name ne ""} {set name [dict get $parent $name]} {
            dict set macro $name 1
          }
          continue
        }
        if {[port_skew_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend ::port_skew_sinks $inst
        }
        if {[port_skew_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          set out [port_skew_output_net $inst]
          if {$out ne "NULL"} {
            lappend next [list $out [$inst getName] [$net getName]]
          }
        } elseif {[port_skew_is_buffer $inst]} {
          set out [port_skew_output_net $inst]
          if {$out ne "NULL"} {
            lappend next [list $out $branch [$net getName]]
          }
        }
      }
      if {[llength $arrivals]} {
        set sum 0.0
        foreach value $arrivals {
          set sum [expr {$sum + $value}]
        }
        dict set tree [$net getName] [dict create net $net branch $branch loads $loads \
          arrival [expr {$sum / [llength $arrivals]}] points $points]
      }
    }
    set frontier $next
  }
  # The nets on the way to the tiles' clock pins take no new loads: the
  # tiles' arrival, which the tree balanced, stays as it is.
  dict for {name info} $tree {
    dict set tree $name macro [dict exists $macro $name]
  }
  return $tree
}

proc port_skew_distance {inst points} {
  lassign [$inst getLocation] x y
  set best 1e30
  foreach point $points {
    lassign $point px py
    set d [expr {(abs($px - $x) + abs($py - $y)) / double($::port_skew_dbu)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

# the net of a branch, within the radius, whose loads arrive nearest the
# target; "" when none comes nearer than the present arrival does
proc port_skew_best_net {tree inst branch current target present radius {extra 0.0} {gain 5.0}} {
  set best ""
  set best_error [expr {abs($present - $target) - $gain}]
  dict for {name info} $tree {
    if {[dict get $info branch] ne $branch || $name eq $current} continue
    if {[dict get $info macro] || [dict get $info loads] >= $::port_skew_fanout} continue
    # the wire to the new net counts PORT_SKEW_WIRE_PS_PER_UM
    set distance [port_skew_distance $inst [dict get $info points]]
    if {$distance > $radius} continue
    set error [expr {abs([dict get $info arrival] + $extra + $::env(PORT_SKEW_WIRE_PS_PER_UM) * $distance - $target)}]
    if {$error >= $best_error} continue
    set best $name
    set best_error $error
  }
  return $best
}

# The move goes through the timer's netlist edits, which keep the
# parasitics' estimate consistent (odb's own connect leaves it stale,
# EST-0104).
proc port_skew_move {inst tree name} {
  set pin [get_pins "[$inst getName]/CLK"]
  set old [get_nets -of_objects $pin]
  set old_name [[[port_skew_clock_iterm $inst] getNet] getName]
  disconnect_pin $old $pin
  connect_pin [get_nets $name] $pin
  lappend ::port_skew_nets $old_name $name
}

# A tap: the register or gate moves to a net further away, and a clock
# buffer goes in ahead of it, halfway along the wire, so that the far net's
# earlier arrival reaches it without a long wire's delay.
proc port_skew_tap_buffer {inst tree name} {
  set pin [get_pins "[$inst getName]/CLK"]
  insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -net [get_nets $name] -load_pins [list $pin] \
    -buffer_name ${::port_skew_prefix}_tap_$::port_skew_taps -net_name ${::port_skew_prefix}_tap_net_$::port_skew_taps
  set net [[port_skew_clock_iterm $inst] getNet]
  if {[$net getName] eq $name} {
    error "port skew: no tap buffer was inserted ahead of [$inst getName]/CLK"
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  # halfway between the register and the nearest point of the far net
  lassign [$inst getLocation] x y
  set best 1e30
  foreach point [dict get $tree $name points] {
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $best} {
      set best $d
      set near $point
    }
  }
  lassign $near px py
  $buffer setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::port_skew_nets $name [$net getName]
}

# branch of an instance's clock pin
proc port_skew_branch {tree inst} {
  set net [[port_skew_clock_iterm $inst] getNet]
  if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
    return ""
  }
  return [dict get $tree [$net getName] branch]
}

set port_skew_inserted 0
set port_skew_moved 0
set ::port_skew_taps 0
# moves and taps so far, by instance: a gate moves PORT_SKEW_GATE_MOVES
# times at most, a register PORT_SKEW_MOVES times, so that the rounds
# settle; an early one that has used them still gets buffers.
set port_skew_count {}
set port_skew_undo {}
# The port registers, and the gates that clock any of them (a gate need
# not be on a port path itself).
set port_skew_flops {}
foreach inst [port_skew_registers] {
  if {![port_skew_is_gate $inst]} {
    lappend port_skew_flops $inst
  }
}
{*}$::port_skew_estimate
set port_skew_gates {}
set tree [port_skew_tree]
foreach inst $port_skew_flops {
  set branch [port_skew_branch $tree $inst]
  if {$branch ne "" && $branch ne "free"} {
    dict set port_skew_gates $branch [$port_skew_block findInst $branch]
  }
}
set port_skew_gates [dict values $port_skew_gates]
set port_skew_flops [lmap inst $port_skew_flops {expr {$inst in $::port_skew_sinks ? $inst : [continue]}}]
puts "port skew: [llength $port_skew_flops] port registers, [llength $port_skew_gates] gates ahead of them"
set port_skew_open 0
for {set round 1} {$round <= $::env(PORT_SKEW_ROUNDS)} {incr round} {
  if {$port_skew_open} {
    detailed_placement
    global_route -end_incremental
    set port_skew_open 0
  }
  {*}$::port_skew_estimate
  set tree [port_skew_tree]
  set arrival {}
  set sum 0.0
  foreach inst $port_skew_flops {
    set value [port_skew_arrival $inst]
    if {$value eq ""} {
      error "port skew: no clock arrival at [$inst getName]/CLK"
    }
    dict set arrival [$inst getName] $value
    set sum [expr {$sum + $value}]
  }
  set port_mean [expr {$sum / [llength $port_skew_flops]}]
  set values [dict values $arrival]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  # The target is the mean arrival over all the clock's registers, from
  # which the port budgets count.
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
  set target $mean
  set off 0
  foreach value $values {
    if {abs($value - $target) > $port_skew_tolerance} {
      incr off
    }
  }
  puts [format "port skew round %d: mean of %d registers %.1f ps; %d port registers %+.1f to %+.1f ps from it, their mean %+.1f ps, %d off by more than %s ps" \
    $round $count $mean [llength $port_skew_flops] [expr {$earliest - $mean}] [expr {$latest - $mean}] \
    [expr {$port_mean - $mean}] $off $port_skew_tolerance]
  if {$off == 0} {
    break
  }

  # the port registers' mean arrival behind each gate
  set group_means {}
  foreach gate $port_skew_gates {
    set group {}
    foreach inst $port_skew_flops {
      if {[port_skew_branch $tree $inst] eq [$gate getName]} {
        lappend group [dict get $arrival [$inst getName]]
      }
    }
    if {[llength $group]} {
      dict set group_means [$gate getName] [expr {[::tcl::mathop::+ 0.0 {*}$group] / [llength $group]}]
    }
  }

  # A move of the last round that left its register or gate further off
  # than before is undone, and that one moves no more.
  set undone 0
  dict for {name entry} $port_skew_undo {
    lassign $entry inst old_net before
    if {[dict exists $group_means $name]} {
      set now [expr {abs([dict get $group_means $name] - $target)}]
    } else {
      set now [expr {abs([dict get $arrival $name] - $target)}]
    }
    if {$now > $before + 2.0} {
      port_skew_move $inst $tree $old_net
      dict set port_skew_count $name 1000
      incr undone
    }
  }
  set port_skew_undo {}
  if {$undone} {
    puts "port skew round $round: $undone moves undone"
    estimate_parasitics -placement
  }

  if {$::port_skew_incremental} {
    global_route -start_incremental
    set port_skew_open 1
  }

  # gates whose registers are off as a group
  set early {}
  set moves {}
  set taps {}
  set moved_gates {}
  foreach gate $port_skew_gates {
    set out [port_skew_output_net $gate]
    set group {}
    foreach inst $port_skew_flops {
      if {[port_skew_branch $tree $inst] eq [$gate getName]} {
        lappend group [dict get $arrival [$inst getName]]
      }
    }
    if {![llength $group]} continue
    set group_mean [expr {[::tcl::mathop::+ 0.0 {*}$group] / [llength $group]}]
    set shift [expr {$target - $group_mean}]
    if {abs($shift) <= $port_skew_tolerance} continue
    set settled [expr {[dict exists $port_skew_count [$gate getName]] && [dict get $port_skew_count [$gate getName]] >= $::env(PORT_SKEW_GATE_MOVES)}]
    set present [port_skew_arrival $gate]
    set current [[[port_skew_clock_iterm $gate] getNet] getName]
    set branch [port_skew_branch $tree $gate]
    set name ""
    if {!$settled} {
      set name [port_skew_best_net $tree $gate $branch $current [expr {$present + $shift}] $present $::env(PORT_SKEW_GATE_RADIUS_UM)]
    }
    if {$name ne ""} {
      lappend moves $gate $name
      dict set tree $name loads [expr {[dict get $tree $name loads] + 1}]
      lappend moved_gates [$gate getName]
    } elseif {$shift > 0} {
      dict lappend early $current [$gate getName]/CLK
      lappend moved_gates [$gate getName]
    } elseif {!$settled} {
      set name [port_skew_best_net $tree $gate $branch $current [expr {$present + $shift}] $present \
                  $::env(PORT_SKEW_TAP_RADIUS_UM) $::env(PORT_SKEW_TAP_PS) 10.0]
      if {$name ne ""} {
        lappend taps $gate $name
        dict set tree $name loads [expr {[dict get $tree $name loads] + 1}]
        lappend moved_gates [$gate getName]
      }
    }
  }

  # registers off the target, except those of a gate that moved this round
  foreach inst $port_skew_flops {
    set present [dict get $arrival [$inst getName]]
    if {abs($present - $target) <= $port_skew_tolerance} continue
    set branch [port_skew_branch $tree $inst]
    if {$branch in $moved_gates} continue
    set settled [expr {[dict exists $port_skew_count [$inst getName]] && [dict get $port_skew_count [$inst getName]] >= $::env(PORT_SKEW_MOVES)}]
    set current [[[port_skew_clock_iterm $inst] getNet] getName]
    set name ""
    if {!$settled} {
      set name [port_skew_best_net $tree $inst $branch $current $target $present $port_skew_radius]
    }
    if {$name ne ""} {
      lappend moves $inst $name
      dict set tree $name loads [expr {[dict get $tree $name loads] + 1}]
    } elseif {$present < $target} {
      dict lappend early $current [$inst getName]/CLK
    } elseif {!$settled} {
      set name [port_skew_best_net $tree $inst $branch $current $target $present \
                  $::env(PORT_SKEW_TAP_RADIUS_UM) $::env(PORT_SKEW_TAP_PS) 10.0]
      if {$name ne ""} {
        lappend taps $inst $name
        dict set tree $name loads [expr {[dict get $tree $name loads] + 1}]
      }
    }
  }

  # One clock buffer ahead of each early group that found no net. The
  # buffers go in before the moves, since the buffering reads the estimate,
  # which a move leaves stale for its nets (EST-0104).
  dict for {net pins} $early {
    incr port_skew_inserted
    set load_pins {}
    foreach pin $pins {
      lappend load_pins [get_pins $pin]
    }
    insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -net [get_nets $net] \
      -load_pins $load_pins \
      -buffer_name ${::port_skew_prefix}_buffer_$port_skew_inserted \
      -net_name ${::port_skew_prefix}_net_$port_skew_inserted
    lappend ::port_skew_nets $net
    # insert_buffer numbers the names it is given; the new net is the one
    # that now clocks the loads
    set load [sta::sta_to_db_pin [lindex $load_pins 0]]
    set new_net [$load getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net} {
      error "port skew: no buffer was inserted ahead of [lindex $pins 0]"
    }
    lappend ::port_skew_nets [$new_net getName]
  }
  foreach {inst name} [concat $moves $taps] {
    dict incr port_skew_count [$inst getName]
  }

  # taps: moves first, then their buffers on a fresh estimate
  foreach {inst name} $taps {
    port_skew_move $inst $tree $name
  }
  if {[llength $taps]} {
    estimate_parasitics -placement
  }
  foreach {inst name} $taps {
    incr ::port_skew_taps
    port_skew_tap_buffer $inst $tree $name
  }
  foreach {inst name} $moves {
    set key [$inst getName]
    set old_net [[[port_skew_clock_iterm $inst] getNet] getName]
    if {[dict exists $group_means $key]} {
      set before [expr {abs([dict get $group_means $key] - $target)}]
    } else {
      set before [expr {abs([dict get $arrival $key] - $target)}]
    }
    if {$::port_skew_undo_moves} {
      dict set port_skew_undo $key [list $inst $old_net $before]
    }
    port_skew_move $inst $tree $name
    incr port_skew_moved
  }
}
if {$port_skew_open} {
  detailed_placement
  global_route -end_incremental
}
set ::port_skew_nets [lsort -unique $::port_skew_nets]
puts "port skew: $port_skew_moved clock pins moved, $port_skew_inserted clock buffers inserted ahead of early ones, $::port_skew_taps taps with a buffer for late ones"
