# Tile clock trunk and its offset to the top's registers.
#
# The tiles' clock pins sit on a regular 4 x 4 grid, one on each tile's west
# edge. They are driven by an H-tree whose buffers stand in the channels,
# every branch of a level the same length: a root in the channel between
# tile rows 1 and 2, two buffers there midway between columns 0 and 1 and
# columns 2 and 3, a buffer beside each column of pins at the middle of the
# column, and one beside each pair of pins, halfway between them. A feed
# from the clk port reaches the root. The clock tree builder runs before the
# tile pins join, so it neither clusters them with clock gates nor balances
# them against the register tree.
#
# A tile's registers arrive about TILE_CLOCK_OFFSET_PS after its clock pin,
# so the top's registers are held that far behind the tile pins: delay
# buffers go ahead of whichever side is early.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
set trunk_delay_master [[ord::get_db] findMaster $::env(TILE_CLOCK_DELAY_BUFFER)]
set trunk_inset [expr {round($::env(TILE_CLOCK_INSET_UM) * $trunk_dbu)}]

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

# pin grid
set columns [lsort -integer -unique [lmap iterm $::tile_clock_pins {lindex [trunk_center $iterm] 0}]]
set rows [lsort -integer -unique [lmap iterm $::tile_clock_pins {lindex [trunk_center $iterm] 1}]]
if {[llength $::tile_clock_pins] != 16 || [llength $columns] != 4 || [llength $rows] != 4} {
  error "tile clock: expected 16 tile clock pins on a 4 x 4 grid, found [llength $::tile_clock_pins] on [llength $columns] x [llength $rows]"
}

# the channel between tile rows 1 and 2
set below 0
set above 1e12
foreach iterm $::tile_clock_pins {
  set box [[$iterm getInst] getBBox]
  set row [lsearch $rows [lindex [trunk_center $iterm] 1]]
  if {$row == 1} {
    set below [expr {max($below, [$box yMax])}]
  } elseif {$row == 2} {
    set above [expr {min($above, [$box yMin])}]
  }
}
set channel_y [expr {($below + $above) / 2}]

# H-tree
set root_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2 - $trunk_inset}]
set root_net [trunk_net tile_clock_root]
trunk_buffer tile_clock_root $trunk_master $root_x $channel_y $root_net [set root_out [trunk_net tile_clock_0]]
foreach half {0 1} {
  set left [lindex $columns [expr {2 * $half}]]
  set right [lindex $columns [expr {2 * $half + 1}]]
  set half_out [trunk_net tile_clock_half_$half]
  trunk_buffer tile_clock_half_$half $trunk_master [expr {($left + $right) / 2 - $trunk_inset}] $channel_y $root_out $half_out
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [expr {[lindex $columns $column] - $trunk_inset}]
    set column_out [trunk_net tile_clock_column_$column]
    trunk_buffer tile_clock_column_$column $trunk_master $x [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}] $half_out $column_out
    foreach pair {0 1} {
      set low [lindex $rows [expr {2 * $pair}]]
      set high [lindex $rows [expr {2 * $pair + 1}]]
      set pair_out [trunk_net tile_clock_pair_${column}_$pair]
      trunk_buffer tile_clock_pair_${column}_$pair $trunk_master $x [expr {($low + $high) / 2}] $column_out $pair_out
      foreach iterm $::tile_clock_pins {
        lassign [trunk_center $iterm] pin_x pin_y
        if {$pin_x == [lindex $columns $column] && ($pin_y == $low || $pin_y == $high)} {
          $iterm connect $pair_out
        }
      }
    }
  }
}

# feed from the clk port, with a repeater where it turns into the channel
set clk_net [[$trunk_block findBTerm clk] getNet]
set port_box [[lindex [[$trunk_block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed_gap [expr {round(3.0 * $trunk_dbu)}]
set feed_net [trunk_net tile_clock_feed]
trunk_buffer tile_clock_feed $trunk_master $port_x [expr {[$port_box yMax] + $feed_gap}] $clk_net $feed_net
trunk_buffer tile_clock_turn $trunk_master $port_x [expr {$channel_y / 2}] $feed_net $root_net
puts "tile clock: H-tree of [expr {1 + 2 + 4 + 8}] buffers and a feed of 2 to 16 tile clock pins, channel at [format %.2f [expr {$channel_y / double($trunk_dbu)}]] um"

# offset of the top's registers to the tile pins
# It is set once the trunk stands and again after the port registers have
# moved (clock_tree.tcl). A delay buffer is about 25 ps at SS, so the
# offset settles within TILE_CLOCK_TOLERANCE_PS, half of that.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]
detailed_placement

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

proc tile_clock_offset {name} {
  set clk_net [[$::trunk_block findBTerm clk] getNet]
  set tile_pins [lmap iterm $::tile_clock_pins {get_pins "[[$iterm getInst] getName]/clk"}]
  for {set step 0} {1} {incr step} {
    estimate_parasitics -placement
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
    detailed_placement
  }
}
tile_clock_offset trunk
