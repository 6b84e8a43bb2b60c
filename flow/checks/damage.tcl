# Writes a copy of the placed database with one fault that the floorplan
# check must find: a tile pin moved to the wrong edge, or a tile rotated.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

if {$::env(LEVEL) eq "ec_tile"} {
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
