# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/2_1_floorplan.odb
source flow/corners.tcl
source flow/constraints.tcl

# Scan flops
# This runs ahead of the power grid, because scan_replace crashes on this
# kit once the grid is built.
scan_replace

# Scan enable on every scan flop, data inputs wait for the chains
set block      [ord::get_db_block]
set scan_flops 0
set scan_en    [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $enable connect $scan_en
    incr scan_flops
  }
}

# Report
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_*df*} $master]} {
    dict incr flops $master
  }
}
set report [open $build/2_2_scan.rpt w]
dict for {master count} $flops {
  puts $report [format "%-20s %6d" $master $count]
}
puts $report [format "%-20s %6d" "on scan_en" $scan_flops]
close $report

write_db $build/2_2_scan.odb
