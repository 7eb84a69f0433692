# ============================================================================
# grow_die.tcl : deliberate test bug, die of the other outline
# ============================================================================

# The die takes the requirements' outline (2,450.88 x 1,546.02 um), the
# compact derivative's rows and macros stay where they are.
set path [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/chert_roi_compact/3_3_dplace.odb"}]
read_db $path

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(2450.88 * $dbu)}] [expr {round(1546.02 * $dbu)}]]
puts "die now [[$block getDieArea] dx] x [[$block getDieArea] dy] dbu"

write_db $path
