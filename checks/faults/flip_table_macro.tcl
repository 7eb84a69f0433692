# ============================================================================
# flip_table_macro.tcl : deliberate test bug, table macro 2 left in R0
# ============================================================================

set path [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/chert_roi/3_3_dplace.odb"}]
read_db $path

# Same place, pins facing south instead of north
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {tables\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x   [$box xMin]
    set y   [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] now [$inst getOrient] at $x $y"
  }
}

write_db $path
