# ============================================================================
# global_route.tcl : global routing, antenna repair and routed timing
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# Slew target of the repair, as at the clock tree
set_max_transition 0.75 [current_design]

# ============================================================================
# Routing resources
# ============================================================================

# Signals stay on Metal2 to Metal5, with Metal1 for pin access alone. The
# adjustments are below the usual 0.65, 0.5 and 0.15. With those, the
# passage between table macro 3 and the accumulator column overflowed once
# the clock tree was in, and at 0.55 and 0.40 the register-port nets still
# went round it, up to five times their placed length.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ============================================================================
# Global route
# ============================================================================

pin_access

# Overflow stops the flow, with the database kept for a look
set routed [catch {
  global_route -congestion_iterations 30 -verbose -congestion_report_file $build/5_1_grt_congestion.rpt
} message]
if {$routed} {
  write_db $build/5_1_grt_failed.odb
  error "global routing left overflow, see $build/5_1_grt_congestion.rpt: $message"
}

# ============================================================================
# Repair on routed parasitics
# ============================================================================

# The routed parasitics are frozen into a SPEF for each repair. With the
# router as the source, every hold buffer rerouted its neighbourhood and the
# repair took hours. The placement estimate is set first, so that the new
# nets get placed wires while every routed net keeps its SPEF. Only the
# changed nets are routed again, since a full route moved the long
# register-port nets and undid the repair. The second round mends what the
# first one's routes changed.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $build/5_1_grt_estimate.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_1_grt_estimate_$corner.spef
  }

  global_route -start_incremental

  # Slew, capacitance, setup and hold
  repair_design -slew_margin 40 -cap_margin 20
  repair_timing -setup -setup_margin 0.10 -repair_tns 100
  repair_timing -hold  -hold_margin  0.10 -setup_margin $::setup_keep
  detailed_placement

  set routed [catch {
    global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_$round.rpt
  } message]
  if {$routed} {
    write_db $build/5_1_grt_failed.odb
    error "global routing after repair round $round left overflow: $message"
  }
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose -report_file_name $build/5_1_grt_legality.rpt
global_connect
check_antennas -report_file $build/5_1_grt_antennas.rpt

write_db $build/5_1_grt.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -global_routing
sta::worst_slack_cmd max

# Slack per corner
set report [open $build/5_1_grt.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# Overflow markers of each pass, none when the router wrote no file
foreach pass {congestion congestion_1 congestion_2} {
  set file    $build/5_1_grt_$pass.rpt
  set markers 0
  if {[file exists $file]} {
    set channel [open $file]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts $report [format "%-20s %6d overflow markers" $pass $markers]
}
close $report

# Limits and worst paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/5_1_grt.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build/5_1_grt.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/5_1_grt.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $build/5_1_grt.rpt
report_design_area >> $build/5_1_grt.rpt
