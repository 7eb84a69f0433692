# ============================================================================
# views_latency.tcl : clock insertion delay at one corner
# ============================================================================

source flow/views_load.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Insertion delay as the integrator sees it, without the block's own
# on-chip variation derates
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0

set report [open $build/chert_roi_latency_$corner.txt w]
puts $report "clock insertion delay at the $corner corner (ns), rising edge, latest arrival"
puts $report [format "%-8s %-10s %6s %8s %8s %8s" clock sinks count min mean max]
foreach clock {clk reg_clk} {
  set values [dict create registers {} "macro pins" {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro pins" : "registers"}]
    dict lappend values $kind $arrival
  }
  dict for {kind list} $values {
    if {![llength $list]} {
      continue
    }
    set sorted [lsort -real $list]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    puts $report [format "%-8s %-10s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $list] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
  }
}
close $report
