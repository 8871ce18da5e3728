read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# North-row task SRAM flipped upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] in {R0 MY}} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    puts "damaged: [$inst getName] set to MX"
    break
  }
}

# A transport pin moved to the north edge
set bterm [$block findBTerm ev0_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "damaged: ev0_valid moved to the north edge"

# Die grown by one row pitch to the north
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
puts "damaged: die top moved up by 0.27 um"

file mkdir build/checks
write_db build/checks/damaged.odb
