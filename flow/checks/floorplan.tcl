# LEVEL names the level. CHECK_ODB and CHECK_SETTINGS may replace the
# build's placed database and the level's settings, and CHECK_START_ODB the
# scan stage that gives the tile's starting utilization.

set passed 0
set failed 0

proc pass {what} {
  incr ::passed
  puts "pass: $what"
}

proc fail {what} {
  incr ::failed
  puts "FAIL: $what"
}

proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $what
  } else {
    fail $what
  }
}

proc finish {} {
  puts "floorplan check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# inputs
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {ec_tile attic_ec}} {
  fail "LEVEL names no level (ec_tile or attic_ec)"
  finish
}
set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$level/6_place.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings/$level.mk"}]
foreach file [list $odb_file $settings_file] {
  if {![file readable $file]} {
    fail "input $file is missing"
    finish
  }
}

# settings, as the flow exports them
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    fail "unparsed settings line: $line"
    continue
  }
  dict set settings $name $value
}
close $handle

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# edge of a port's pin shapes
proc pin_edge {bterm} {
  set die $::die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
    }
  }
  return [lsort -unique $edges]
}

# highest routing layer of a port's pins
proc pin_layer_number {bterm} {
  set highest 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $highest
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# next scan input after a net, or the chain's end, through port and repair
# buffers
# Hold repair on the top's shift paths strings more than eight buffers
# between two flops, so the search goes 32 deep.
proc chain_next {net end_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      if {$current eq $end_net} {
        return [list end $current]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none ""]
}

proc trace_chain {index} {
  set block $::block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    return [list error "chain $index has no connected scan_in or scan_out port"]
  }
  set end_net [$scan_out getNet]
  set net [$scan_in getNet]
  set flops {}
  while {[llength $flops] <= 100000} {
    lassign [chain_next $net $end_net] kind object
    if {$kind eq "end"} {
      return [list ok $flops]
    }
    if {$kind ne "flop"} {
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list error "chain $index breaks after [llength $flops] flops"]
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set wanted_layer [dict get {ec_tile M5 attic_ec M7} $level]
expect {$max_layer eq $wanted_layer} "routing stops at $wanted_layer (settings: $max_layer)"
set max_level [[$tech findLayer $wanted_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[pin_layer_number $bterm] > $max_level} {
    lappend high_pins [$bterm getName]
  }
}
expect {[llength $high_pins] == 0} "signal pins lie on $wanted_layer or below ([llength $high_pins] above)"

# routed segments of a net as layer and box, vias left out
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach segment [wire_segments $net] {
    if {[[lindex $segment 0] getRoutingLevel] > $max_level} {
      incr high_wires
    }
  }
}
expect {$high_wires == 0} "signal wires lie on $wanted_layer or below ($high_wires above)"

# scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
expect {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $plain_flops] are not, $scan_flops are)"

set wanted_chains [dict get {ec_tile {0:clk 1:clk 2:clk 3:clk} attic_ec {8:clk 9:ring_clk}} $level]
set chains [setting SCAN_CHAINS]
expect {$chains eq $wanted_chains} "scan chains and their clocks are [join $wanted_chains {, }] (settings: $chains)"
set on_chains 0
foreach chain $wanted_chains {
  lassign [split $chain :] index clock
  lassign [trace_chain $index] status result
  if {$status ne "ok"} {
    fail $result
    continue
  }
  set clocks {}
  foreach flop $result {
    dict incr clocks [clock_source [[$flop findITerm CLK] getNet]]
  }
  incr on_chains [llength $result]
  expect {[dict keys $clocks] eq [list $clock] && [llength $result] > 0} \
    "chain $index holds [llength $result] flops, all on $clock (clocks seen: [dict keys $clocks])"
}
# At the top, chain c < 4 runs through chain c of tiles 0 to 7 and chain
# 4 + c through chain c of tiles 8 to 15.
proc tile_chain_next {net end_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      if {$current eq $end_net} {
        return [list end ""]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "ec_tile" && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
          return [list tile [list $inst $bit]]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none ""]
}

if {$level eq "attic_ec"} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
      fail "chain $chain has no connected scan_in or scan_out port"
      continue
    }
    set visited {}
    set net [$start getNet]
    set status broken
    while {[llength $visited] <= 16} {
      lassign [tile_chain_next $net [$end getNet]] kind found
      if {$kind eq "end"} {
        set status ok
        break
      }
      if {$kind ne "tile"} break
      lassign $found inst bit
      regexp {(\d+)} [$inst getName] -> pair
      lappend visited "$pair:$bit"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      if {$net eq "NULL"} break
    }
    set wanted {}
    for {set tile 0} {$tile < 8} {incr tile} {
      lappend wanted "[expr {($chain / 4) * 8 + $tile}]:[expr {$chain % 4}]"
    }
    expect {$status eq "ok" && $visited eq $wanted} "chain $chain runs through tile chains [join $wanted { }] (found: [join $visited { }], $status)"
  }
}

if {$level eq "ec_tile"} {
  expect {$on_chains == $scan_flops} "every scan flop is on a chain ($on_chains of $scan_flops)"
}

# tile floorplan
if {$level eq "ec_tile"} {
  set utilization [setting CORE_UTILIZATION]
  expect {$utilization == 0.60} "starting utilization is 60% (settings: $utilization)"

  set core_width [expr {[um [$core dx]]}]
  set core_height [expr {[um [$core dy]]}]
  expect {abs($core_width - $core_height) < 0.3} "core is square ([format %.2f $core_width] x [format %.2f $core_height] um)"

  # Taps, fillers and decaps are left out, as the core was sized without them.
  proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
  }

  # The starting figure is measured on the scan stage, the netlist that the
  # core was sized for, before placement adds buffers.
  set start_file [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "build/$level/4_scan.odb"}]
  if {![file readable $start_file]} {
    fail "starting utilization: input $start_file is missing"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_block [[$start_db getChip] getBlock]
    set start_core [$start_block getCoreArea]
    set start [expr {[cell_area $start_block] / ([um [$start_core dx]] * [um [$start_core dy]])}]
    expect {$start >= 0.59 && $start <= 0.60} "starting utilization [format %.1f [expr {100 * $start}]]% on $start_file is 60%, limit 59 to 60%"
  }

  set placed [expr {[cell_area $block] / ($core_width * $core_height)}]
  expect {$placed >= 0.55 && $placed <= 0.70} "utilization [format %.1f [expr {100 * $placed}]]% on $odb_file lies within 55 to 70%"

  set sides {PINS_SOUTH south PINS_NORTH north PINS_EAST east PINS_WEST west}
  set wanted_sides {PINS_SOUTH {adc_*} PINS_NORTH {tx_*} PINS_EAST {res_*} PINS_WEST {clk rst_n ctl_* cfg_* sts_* pole_* scan_*}}
  dict for {name patterns} $wanted_sides {
    expect {[setting $name] eq $patterns} "$name is $patterns (settings: [setting $name])"
  }
  set misplaced {}
  set unassigned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set side ""
    dict for {name patterns} $wanted_sides {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set side [dict get $sides $name]
        }
      }
    }
    if {$side eq ""} {
      lappend unassigned $port
    } elseif {[pin_edge $bterm] ne [list $side]} {
      lappend misplaced "$port on [pin_edge $bterm], not $side"
    }
  }
  expect {[llength $unassigned] == 0} "every port has a side ([join [lrange $unassigned 0 4] {, }])"
  expect {[llength $misplaced] == 0} "every pin is on its data-flow side ([join [lrange $misplaced 0 4] {, }])"
}

# top floorplan
if {$level eq "attic_ec"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ec_tile"} {
      lappend tiles $inst
    }
  }
  expect {[llength $tiles] == 16} "the top holds 16 tiles ([llength $tiles])"
  set rotated {}
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend rotated "[$tile getName] [$tile getOrient]"
    }
  }
  expect {[llength $rotated] == 0} "every tile is R0 ([join $rotated {, }])"

  # array: four distinct columns and rows, each tile at one crossing
  set xs [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
  set ys [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
  expect {[llength $xs] == 4 && [llength $ys] == 4} "tiles form a 4 x 4 array ([llength $xs] columns, [llength $ys] rows)"
  if {[llength $tiles]} {
    set side_x [[lindex $tiles 0] getBBox]
    set width [$side_x getDX]
    set height [$side_x getDY]
    set channels {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
      lappend channels [um [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] - $width}]]
    }
    for {set i 1} {$i < [llength $ys]} {incr i} {
      lappend channels [um [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] - $height}]]
    }
    set widest [tcl::mathfunc::max 0 {*}$channels]
    set narrowest [tcl::mathfunc::min 1e9 {*}$channels]
    expect {[llength $channels] == 6 && $widest <= 12.0 && $narrowest > 0} \
      "channels between tiles are at most 12 um ([join [lmap c $channels {format %.2f $c}] {, }])"

    # pair 4r + c sits at row r, column c
    set misplaced {}
    foreach tile $tiles {
      if {![regexp {(\d+)} [$tile getName] -> pair]} continue
      set column [lsearch $xs [[$tile getBBox] xMin]]
      set row [lsearch $ys [[$tile getBBox] yMin]]
      if {4 * $row + $column != $pair} {
        lappend misplaced "[$tile getName] at row $row column $column"
      }
    }
    expect {[llength $misplaced] == 0} "tile of pair 4r + c sits at row r, column c ([join $misplaced {, }])"
  }

  # keep-out: 35 x 35 um, blocking placement and M1 to M5
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([um [$box getDX]] - 35.0) < 0.5 && abs([um [$box getDY]] - 35.0) < 0.5} {
      set keepout $box
    }
  }
  expect {$keepout ne ""} "a hard 35 x 35 um placement blockage is present"
  if {$keepout ne ""} {
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5} {
      if {$layer ni $blocked} {
        lappend missing $layer
      }
    }
    expect {[llength $missing] == 0} "the keep-out blocks routing on M1 to M5 (missing: [join $missing {, }])"
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend inside [$inst getName]
      }
    }
    expect {[llength $inside] == 0} "no cell lies in the keep-out ([join [lrange $inside 0 4] {, }])"

    # routed and special wires on M1 to M5 that enter the keep-out
    proc in_keepout {x0 y0 x1 y1} {
      set box $::keepout
      expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}
    }
    set entering {}
    set m5_level [[$tech findLayer M5] getRoutingLevel]
    foreach net [$block getNets] {
      set segments [wire_segments $net]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            lappend segments [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        if {[$layer getRoutingLevel] <= $m5_level && [in_keepout $x0 $y0 $x1 $y1]} {
          lappend entering "[$net getName] on [$layer getName]"
        }
      }
    }
    set entering [lsort -unique $entering]
    expect {[llength $entering] == 0} "no wire on M1 to M5 enters the keep-out ([llength $entering] nets and layers: [join [lrange $entering 0 4] {, }])"
    set south_gap [um [expr {[$keepout yMin] - [$die yMin]}]]
    expect {$south_gap < 30.0} "the keep-out lies near the south edge ([format %.1f $south_gap] um above it)"
    if {[llength $tiles]} {
      set column_gap [um [expr {[lindex $xs 0] - [$keepout xMax]}]]
      expect {$column_gap > 0 && $column_gap <= 12.0} "the keep-out lies west of column 0, [format %.1f $column_gap] um from it"
    }
  }

  # top pins per pair
  if {[llength $tiles]} {
    set tile_width [um $width]
    set tile_height [um $height]
    set misplaced {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      set edge [pin_edge $bterm]
      if {![regexp {^(adc|tx|res)_(valid|data|symbol)\[(\d+)\]$} $port -> prefix field bit]} {
        if {[regexp {^(ring_|scan_)} $port] && $edge ne "west"} {
          lappend misplaced "$port on $edge, not west"
        }
        continue
      }
      set bits [dict get {adc_data 10 tx_symbol 4 res_data 12 adc_valid 1 tx_valid 1 res_valid 1} ${prefix}_$field]
      set pair [expr {$bit / $bits}]
      set row [expr {$pair / 4}]
      set column [expr {$pair % 4}]
      set side [dict get {adc south tx north res east} $prefix]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set x0 [um [lindex $xs $column]]
      set y0 [um [lindex $ys $row]]
      if {$edge ne $side} {
        lappend misplaced "$port on $edge, not $side"
      } elseif {$side in {south north} && ($x < $x0 - 6 || $x > $x0 + $tile_width + 6)} {
        lappend misplaced "$port at x [format %.1f $x], not over column $column"
      } elseif {$side eq "east" && ($y < $y0 - 6 || $y > $y0 + $tile_height + 6)} {
        lappend misplaced "$port at y [format %.1f $y], not beside row $row"
      }
    }
    expect {[llength $misplaced] == 0} "top pins lie beside their pair's tile ([join [lrange $misplaced 0 4] {, }])"
  }
}

finish
