# Offset of the top's registers to the tile clock pins: delay buffers at
# the clk port, ahead of whichever side is early, until the top registers'
# mean arrival is within TILE_CLOCK_TOLERANCE_PS of TILE_CLOCK_OFFSET_PS
# behind the tile pins' mean. A delay buffer is about 25 ps at SS, so the
# tolerance is half of that. The tree stage runs it on the placement
# estimate; the routed-database ECO runs it on the extracted wires, where
# the new nets are short enough to go without parasitics, and leaves the
# new buffers to its own legalisation.
set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
set trunk_delay_master [[ord::get_db] findMaster $::env(TILE_CLOCK_DELAY_BUFFER)]
set trunk_inset [expr {round($::env(TILE_CLOCK_INSET_UM) * $trunk_dbu)}]

# Net names differ from every instance name: a SPEF node is written as
# net:index, which a reader takes for a pin where an instance has the same
# name (STA-1652), and loses those nodes' parasitics.
proc trunk_net {name} {
  set net [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::trunk_block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc trunk_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clk_net [[$trunk_block findBTerm clk] getNet]
set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed_gap [expr {round(3.0 * $trunk_dbu)}]

proc trunk_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6} {
      error "tile clock: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $pins]}
}

proc tile_clock_offset {name estimate legalize} {
  set clk_net [[$::trunk_block findBTerm clk] getNet]
  set tile_pins [lmap iterm $::tile_clock_pins {get_pins "[[$iterm getInst] getName]/clk"}]
  for {set step 0} {1} {incr step} {
    {*}$estimate
    set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
    set tile_values [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
    set tile_mean [trunk_mean $tile_pins]
    set register_mean [trunk_mean $register_pins]
    set gap [expr {$register_mean - $tile_mean - $::env(TILE_CLOCK_OFFSET_PS)}]
    puts [format "tile clock %s step %d: tile pins %.1f to %.1f ps (mean %.1f), %d registers' mean %.1f ps, %+.1f ps from the offset" \
      $name $step [tcl::mathfunc::min {*}$tile_values] [tcl::mathfunc::max {*}$tile_values] $tile_mean \
      [llength $register_pins] $register_mean $gap]
    if {abs($gap) <= $::env(TILE_CLOCK_TOLERANCE_PS) || $step == $::env(TILE_CLOCK_DELAY_STEPS)} {
      break
    }

    # a delay buffer at the port, ahead of the early side
    set side [expr {$gap > 0 ? "tile" : "register"}]
    set delay_net [trunk_net ${side}_clock_delay_net_${name}_$step]
    foreach iterm [$clk_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^tile_clock_} [[$iterm getInst] getName]] == ($gap > 0)} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    trunk_buffer ${side}_clock_delay_${name}_$step $::trunk_delay_master $::port_x \
      [expr {[$::port_box yMax] + $::feed_gap}] $clk_net $delay_net
    {*}$legalize
  }
}
