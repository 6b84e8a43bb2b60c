# Writes a copy of a database with one fault that a check must find. The
# floorplan fault (the default) is a tile pin moved to the wrong edge, or a
# tile rotated. DAMAGE names another: slvt, ungated, trim or keepout.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "floorplan"}]

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

if {$damage eq "slvt"} {
  # every second logic cell to its SLVT twin
  set swapped 0
  set index 0
  foreach inst [logic_cells $block] {
    if {[incr index] % 2} continue
    set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
} elseif {$damage eq "ungated"} {
  # a fifth of the flops straight onto the clk port's net
  set root [[$block findBTerm clk] getNet]
  set moved 0
  set index 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [incr index] % 5} continue
    [$inst findITerm CLK] connect $root
    incr moved
  }
  puts "moved $moved flops onto the ungated clock"
} elseif {$damage eq "trim"} {
  # a tenth of the logic cells removed, as if the core were sized for more
  set removed 0
  set index 0
  foreach inst [logic_cells $block] {
    if {[incr index] % 10} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "removed $removed logic cells"
} elseif {$damage eq "keepout"} {
  # an M3 strap of VSS across the middle of the monitor keep-out
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([$box getDX] - 35 * $dbu) < $dbu / 2} {
      set keepout $box
    }
  }
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
  set layer [[[ord::get_db] getTech] findLayer M3]
  odb::dbSBox_create $wire $layer [$keepout xMin] $y [$keepout xMax] [expr {$y + [$layer getWidth]}] STRIPE
  puts "drew an M3 strap of VSS across the keep-out"
} elseif {$::env(LEVEL) eq "ec_tile"} {
  set bterm [$block findBTerm "adc_data\[0\]"]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  $bpin setPlacementStatus PLACED
  puts "moved adc_data\[0\] to the north edge"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ec_tile"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      $inst setPlacementStatus FIRM
      puts "rotated [$inst getName] to R180"
      break
    }
  }
}

write_db $::env(CHECK_ODB)
