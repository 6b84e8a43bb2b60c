read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc category {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
    return flop
  }
  if {[string match TAPCELL* $name] || [$master getType] eq "ENDCAP"} {
    return tap
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return logic
}

set out [open $::env(PICTURE_TEXT) w]
puts $out "design [$block getName]"
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# rows and their extent
set rows_x1 {}
set rows_y1 {}
set rows_x2 {}
set rows_y2 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_x1 [$box xMin]
  lappend rows_y1 [$box yMin]
  lappend rows_x2 [$box xMax]
  lappend rows_y2 [$box yMax]
  puts $out "row [box_um $box]"
}
if {[llength $rows_x1]} {
  puts $out "rows [um [tcl::mathfunc::min {*}$rows_x1]] [um [tcl::mathfunc::min {*}$rows_y1]] [um [tcl::mathfunc::max {*}$rows_x2]] [um [tcl::mathfunc::max {*}$rows_y2]] [llength $rows_x1]"
}

# instances
# Fill is left out of the picture.
foreach inst [$block getInsts] {
  if {[category $inst] eq "fill"} {
    continue
  }
  puts $out "inst [category $inst] [$inst getName] [box_um [$inst getBBox]]"
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [$inst getBBox]
    puts $out "halo [$inst getName] [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] \
[um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]]"
  }
}

# blockages
foreach blockage [$block getBlockages] {
  puts $out "placement_blockage [box_um [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "routing_blockage [[$box getTechLayer] getName] [box_um $box]"
}

# pins by the die edge they touch
# Supply straps that stop short of the edge are listed as inside.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge inside
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      puts $out "pin $edge [[$box getTechLayer] getName] [string tolower [$bterm getSigType]] [$bterm getName] [box_um $box]"
    }
  }
}
close $out
