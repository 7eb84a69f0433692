# ============================================================================
# global_route.tcl : global routing, antenna repair and routed timing
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# ============================================================================
# Routing resources
# ============================================================================

# Signals stay on Metal2 to Metal5, with Metal1 for pin access alone. The
# adjustments are below the usual 0.65, 0.5 and 0.15, because the passage
# between table macro 3 and the accumulator column overflowed with those
# once the clock tree was in.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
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

# The routed parasitics are frozen into a SPEF for the repair, because
# incremental routing after every hold buffer took hours on this block. The
# new nets are short and carry their pin loads alone until the second route.
estimate_parasitics -global_routing -spef_file $build/5_1_grt_estimate.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_1_grt_estimate_$corner.spef
}

# Slew, capacitance, setup and hold
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin  0.05
detailed_placement

# Second route with the repairs in place
set routed [catch {
  global_route -congestion_iterations 30 -verbose -congestion_report_file $build/5_1_grt_congestion_repaired.rpt
} message]
if {$routed} {
  write_db $build/5_1_grt_failed.odb
  error "global routing after repair left overflow: $message"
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
foreach pass {congestion congestion_repaired} {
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
