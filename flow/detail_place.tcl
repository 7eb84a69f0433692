# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing of chert_roi
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/3_2_stitch.odb
source flow/corners.tcl
source flow/constraints.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Repair
# ============================================================================

# A buffer at every data port, then slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
# Stops the run on any violation
check_placement -verbose -report_file_name $build/3_3_dplace_legality.rpt
global_connect

write_db $build/3_3_dplace.odb

# ============================================================================
# Placed timing at the slow corner
# ============================================================================

estimate_parasitics -placement

set summary $build/3_3_dplace.rpt
set timing  $build/3_3_dplace_timing.rpt

# Area
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set channel   [open $summary w]
puts $channel [format "%-22s %12d"        "standard cells"  $cells]
puts $channel [format "%-22s %12.1f um2"  "cell area"       $cell_area]
puts $channel [format "%-22s %12.1f um2"  "macro area"      $macro_area]
puts $channel [format "%-22s %12.1f um2"  "core area"       $core_area]
puts $channel [format "%-22s %12.2f %%\n" "utilization"     [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $channel

report_worst_slack -max -digits 3 >> $summary
report_tns -digits 3              >> $summary
report_worst_slack -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $timing

# Path classes
set tables       [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *] -filter "name =~ A_DOUT*"]
set accumulators [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set sums         [get_pins -of_objects [get_cells banks*.accumulator.write_data*] -filter "name == D"]
set advance      [get_pins -of_objects [get_cells output_buffer.advance*] -filter "name == CLK"]
set crossings    [get_pins -of_objects [get_cells {reg_port.u_request_sync.first_stage* reg_port.u_acknowledge_sync.first_stage*
                                                    reg_port.access_write* reg_port.access_addr* reg_port.access_wdata*
                                                    reg_port.reg_err* reg_port.reg_rdata*}] -filter "name == D"]

# Worst setup path of one class: a line in the summary, the path in full
proc report_class {title args} {
  upvar summary summary timing timing
  set path    [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  set channel [open $summary a]
  puts $channel [format "%-20s %8.3f ns  %s" $title [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  close $channel
  set channel [open $timing a]
  puts $channel "\n==== $title ===="
  close $channel
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 {*}$args >> $timing
}

set channel [open $summary a]
puts $channel "\nworst setup path of each class, slow corner, ideal clocks"
close $channel

report_class "table read"         -through $tables
report_class "accumulate loop"    -to $sums
report_class "advance enable"     -from $advance
report_class "res_ready"          -from [get_ports res_ready]
report_class "input ports"        -from [get_ports {pix_valid pix_data* pix_sof pix_eol reg_req reg_we reg_addr* reg_wdata*}]
report_class "output ports"       -to [all_outputs]
report_class "crossings"          -to $crossings
report_class "raw resets"         -from [get_ports {rst_n reg_rst_n}]
report_class "accumulator inputs" -to [get_pins -of_objects $accumulators]

report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing

# ============================================================================
# Congestion
# ============================================================================

# Global routing as an estimate only, its guides are not kept
set congestion $build/3_3_dplace_congestion.rpt
tee -file $congestion [list global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $build/3_3_dplace_congestion.drc]

# Usage and overflow by layer
set channel [open $congestion]
set lines   [split [read $channel] \n]
close $channel
set first   [lsearch -glob $lines {*Final congestion report*}]
if {$first < 0} {
  error "global_route printed no congestion table, see $congestion"
}
set channel [open $summary a]
puts $channel "\nglobal route estimate"
puts $channel [join [lrange $lines [expr {$first + 1}] [expr {$first + 10}]] \n]
close $channel
