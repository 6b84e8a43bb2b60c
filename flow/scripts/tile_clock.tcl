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

source flow/scripts/tile_clock_offset.tcl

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
set root_net [trunk_net tile_clock_net_feed_turn]
trunk_buffer tile_clock_root $trunk_master $root_x $channel_y $root_net [set root_out [trunk_net tile_clock_net_root]]
foreach half {0 1} {
  set left [lindex $columns [expr {2 * $half}]]
  set right [lindex $columns [expr {2 * $half + 1}]]
  set half_out [trunk_net tile_clock_net_half_$half]
  trunk_buffer tile_clock_half_$half $trunk_master [expr {($left + $right) / 2 - $trunk_inset}] $channel_y $root_out $half_out
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [expr {[lindex $columns $column] - $trunk_inset}]
    set column_out [trunk_net tile_clock_net_column_$column]
    trunk_buffer tile_clock_column_$column $trunk_master $x [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}] $half_out $column_out
    foreach pair {0 1} {
      set low [lindex $rows [expr {2 * $pair}]]
      set high [lindex $rows [expr {2 * $pair + 1}]]
      set pair_out [trunk_net tile_clock_net_pair_${column}_$pair]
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
set feed_net [trunk_net tile_clock_net_feed]
trunk_buffer tile_clock_feed $trunk_master $port_x [expr {[$port_box yMax] + $feed_gap}] $clk_net $feed_net
trunk_buffer tile_clock_turn $trunk_master $port_x [expr {$channel_y / 2}] $feed_net $root_net
puts "tile clock: H-tree of [expr {1 + 2 + 4 + 8}] buffers and a feed of 2 to 16 tile clock pins, channel at [format %.2f [expr {$channel_y / double($trunk_dbu)}]] um"

# offset of the top's registers to the tile pins
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use [get_lib_cells $::env(DONT_USE)]
detailed_placement
tile_clock_offset trunk {estimate_parasitics -placement} detailed_placement
