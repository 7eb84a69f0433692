# ============================================================================
# detail_route.tcl : detailed routing and antenna clean-up of chert_roi
# ============================================================================

set build $::env(BUILD)

# Eight threads here alone, since this stage is most of the run. The count
# is fixed, because the router's result depends on it.
set_thread_count 8

read_db $build/5_1_grt.odb

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# ============================================================================
# Detailed route
# ============================================================================

# Signals on Metal2 to Metal5, with Metal1 for pin access alone
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args [list \
  -droute_end_iter      64 \
  -drc_report_iter_step 8 \
  -output_drc           $build/5_2_route_drc.rpt \
  -verbose              1]

detailed_route {*}$route_args

# A router that has not converged stops the flow here, with its markers
# in the report and the database kept for a look.
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build/5_2_route_failed.odb
  error "detailed routing ended with $violations violations, see $build/5_2_route_drc.rpt"
}

# ============================================================================
# Antennas
# ============================================================================

# Long wires can break the antenna rules once they are drawn. Diodes go in
# and the changed nets are routed again, up to three times.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $build/5_2_route_antennas.rpt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build/5_2_route_failed.odb
  error "antenna repair left $violations routing violations, see $build/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

write_db $build/5_2_route.odb

# ============================================================================
# Report
# ============================================================================

set antennas [check_antennas -report_file $build/5_2_route_antennas.rpt]

set report [open $build/5_2_route.rpt w]
puts $report "routing violations:  $violations"
puts $report "antenna violations:  $antennas"
close $report
report_design_area >> $build/5_2_route.rpt
