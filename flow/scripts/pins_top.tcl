# Each pair's sample pins lie on the south edge below its tile's column,
# its symbol pins on the north edge above that column and its residual pins
# on the east edge beside its row. Clock and reset enter the south edge in
# the middle channel, where the tree starts. Ring and scan pins lie on the
# west edge above the keep-out, facing the top's logic.

set dbu [$block getDbUnitsPerMicron]
set tile_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ec_tile"} continue
  regexp {(\d+)} [$inst getName] -> pair
  set box [$inst getBBox]
  dict set tile_box $pair [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc bits {name first count} {
  set ports {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}

for {set pair 0} {$pair < 16} {incr pair} {
  lassign [dict get $tile_box $pair] x1 y1 x2 y2
  set_io_pin_constraint -region bottom:$x1-$x2 \
    -pin_names [concat [bits adc_valid $pair 1] [bits adc_data [expr {10 * $pair}] 10]]
  set_io_pin_constraint -region top:$x1-$x2 \
    -pin_names [concat [bits tx_valid $pair 1] [bits tx_symbol [expr {4 * $pair}] 4]]
  set_io_pin_constraint -region right:$y1-$y2 \
    -pin_names [concat [bits res_valid $pair 1] [bits res_data [expr {12 * $pair}] 12]]
}

# clock and reset in the channel between columns 1 and 2
set channel_x1 [lindex [dict get $tile_box 1] 2]
set channel_x2 [lindex [dict get $tile_box 2] 0]
set_io_pin_constraint -region bottom:$channel_x1-$channel_x2 -pin_names [get_ports {clk rst_n}]

# ring and scan above the keep-out
set keepout_top 0
foreach blockage [$block getBlockages] {
  set keepout_top [expr {max($keepout_top, double([[$blockage getBBox] yMax]) / $dbu)}]
}
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set_io_pin_constraint -region left:[expr {$keepout_top + 2}]-[expr {$die_top - 2}] \
  -pin_names [get_ports {ring_* scan_*}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 0.192
