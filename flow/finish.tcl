# ============================================================================
# finish.tcl : fill, final views, parasitics and final timing
# ============================================================================

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

read_db $build/5_3_eco.odb

# ============================================================================
# Fill
# ============================================================================

# Plain fill cells alone, because the kit's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/6_final_legality.rpt

# ============================================================================
# Final views
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# ============================================================================
# Parasitics
# ============================================================================

# The platform's rules are nominal only, so each corner scales the extracted
# capacitance, ground and coupling alike, and keeps the resistance, as in
# eco_extract.tcl. Slow takes 1.12 and fast 0.88. Each adjust_rc factor
# applies to the extracted values, not to those of the previous call.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/6_final_fast.spef

# Nominal wires for the power figures at the typical corner
adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef $build/6_final_typ.spef

# ============================================================================
# Final timing
# ============================================================================

source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
sta::worst_slack_cmd max

# Slack per corner
set report [open $build/6_final.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report

# Limits and worst paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_final.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build/6_final.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/6_final.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $build/6_final.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $build/6_final.rpt
report_design_area >> $build/6_final.rpt
