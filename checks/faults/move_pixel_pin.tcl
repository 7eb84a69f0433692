# ============================================================================
# move_pixel_pin.tcl : deliberate test bug, pix_valid moved to north edge
# ============================================================================

set path [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/chert_roi/3_3_dplace.odb"}]
read_db $path

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm pix_valid]

# Same pin shape, moved to the middle of the north edge
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer  [$box getTechLayer]
    set width  [$box getDX]
    set height [$box getDY]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x    [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "pix_valid moved to ([expr {$x / 1000.0}], [expr {[$die yMax] / 1000.0}])"

write_db $path
