# ============================================================================
# clock_spread.tcl : spread of the clk registers' clock arrivals
# ============================================================================
#
# Reads a database with the slow and fast extractions and prints the mean,
# first and last late rising arrival (slow corner) of the clk registers'
# clock pins, their difference, the five earliest and latest registers, and
# the worst setup and hold slack. This is the flow's own measure, the one
# that the ECO's clock balance works to; the sign-off's skew figure is its
# own and is read from its report.
#
#   SPREAD_ODB=<db> SPREAD_SPEF=<path with %s for the corner> \
#     openroad -no_init -threads 4 -exit checks/clock_spread.tcl

read_db $::env(SPREAD_ODB)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [format $::env(SPREAD_SPEF) $corner]
}

set rows {}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {![string match {*df*} [get_property $cell ref_name]]} {
    continue
  }
  lappend rows [list [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise] [get_full_name $cell]]
}
if {![llength $rows]} {
  error "no clk registers found"
}
set rows   [lsort -real -index 0 $rows]
set values [lmap row $rows {lindex $row 0}]
set count  [llength $values]
puts [format "clk registers %d: mean %.3f ns, first %.3f ns, last %.3f ns, spread %.3f ns" $count \
  [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values 0] [lindex $values end] \
  [expr {[lindex $values end] - [lindex $values 0]}]]
foreach row [lrange $rows 0 4] {
  puts [format "  early %.3f %s" {*}$row]
}
foreach row [lrange $rows end-4 end] {
  puts [format "  late  %.3f %s" {*}$row]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
