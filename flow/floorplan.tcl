# ============================================================================
# floorplan.tcl : outline, rows, macros and pins of chert_roi
# ============================================================================

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

set_thread_count 4

# ============================================================================
# Netlist
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

source flow/corners.tcl

read_verilog $build/1_synth.v
link_design chert_roi
source flow/constraints.tcl

# One tie cell for each load, so that no tie net crosses the block
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# Buffers from ABC are dropped, repair_design rebuffers where needed
remove_buffers

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core, margins and pin steps of the outline that this build is for
# (flow/outlines/*.tcl, named by OUTLINE_SETTINGS)
source $::env(OUTLINE_SETTINGS)
set row_height  3.78
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f %%" $utilization]

# Margins of whole sites and rows, on the tracks of both directions
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The platform's tracks miss the cells' pin grid. These pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# Signal layers
# Metal1 holds the cell pins and rails, so routing starts on Metal2. Nothing
# routes above Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ============================================================================
# Macros
# ============================================================================

# Found by master and by the index in their instance path
set tables       [dict create]
set accumulators [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {tables\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tables $index [$inst getName]
  }
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {banks\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set accumulators $index [$inst getName]
  }
}
if {[dict size $tables] != 4 || [dict size $accumulators] != 4} {
  error "expected four table and four accumulator macros, found [dict size $tables] and [dict size $accumulators]"
}

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

set table_master [[$block findInst [dict get $tables 0]] getMaster]
set accum_master [[$block findInst [dict get $accumulators 0]] getMaster]
set table_width  [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set accum_width  [expr {[$accum_master getWidth] / double($dbu)}]
set accum_height [expr {[$accum_master getHeight] / double($dbu)}]

set table_gap     40.0
set channel       160.0
set pair_gap      40.0
set halo          20.0

# Pixel tables, two rows along the north and south edges with pins facing the
# channel between them
set east_table_left [expr {$core_left + $table_width + $table_gap}]
set north_row       [expr {$core_top - $table_height}]

place_macro -macro_name [dict get $tables 0] -location [list $core_left       $north_row]   -orientation R0
place_macro -macro_name [dict get $tables 1] -location [list $east_table_left $north_row]   -orientation R0
place_macro -macro_name [dict get $tables 2] -location [list $core_left       $core_bottom] -orientation MX
place_macro -macro_name [dict get $tables 3] -location [list $east_table_left $core_bottom] -orientation MX

# Accumulator column against the east edge, centred, as two facing pairs.
# Bottoms sit on row boundaries, so that the halos cut whole rows.
proc snap_to_row {y} {
  upvar core_bottom core_bottom row_height row_height
  return [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
}

# The column stands one halo off the core edge. That strip has no rows and
# carries the sums out of the channels to the output buffer halves north and
# south of the column, which no wire can reach across the macros.
set column_left   [expr {$core_right - $accum_width - $halo}]
set column_height [expr {4 * $accum_height + 2 * $channel + $pair_gap}]
set bank3_bottom  [snap_to_row [expr {$core_bottom + ($core_height - $column_height) / 2}]]
set bank2_bottom  [snap_to_row [expr {$bank3_bottom + $accum_height + $channel}]]
set bank1_bottom  [snap_to_row [expr {$bank2_bottom + $accum_height + $pair_gap}]]
set bank0_bottom  [snap_to_row [expr {$bank1_bottom + $accum_height + $channel}]]

place_macro -macro_name [dict get $accumulators 0] -location [list $column_left $bank0_bottom] -orientation R0
place_macro -macro_name [dict get $accumulators 1] -location [list $column_left $bank1_bottom] -orientation MX
place_macro -macro_name [dict get $accumulators 2] -location [list $column_left $bank2_bottom] -orientation R0
place_macro -macro_name [dict get $accumulators 3] -location [list $column_left $bank3_bottom] -orientation MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# No rows within the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# Soft blockages keep logic out of the west entrance of each accumulator
# channel, so that the wires into the channel have room there.
foreach {lower upper} [list $bank1_bottom $bank0_bottom $bank3_bottom $bank2_bottom] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round(($column_left - 2 * $halo) * $dbu)}] [expr {round(($lower + $accum_height + $halo) * $dbu)}] \
    [expr {round(($column_left + $halo) * $dbu)}]     [expr {round(($upper - $halo) * $dbu)}]]
  $mouth setSoft
}

# East passages
# Where a table row and an end of the accumulator column stand side by side,
# the passage between them is the only way from the channel to the strip
# above or below the column, and every wire to the result and register pins
# runs through it. The outline settings can keep cells out of it there.
if {$passage_blockage} {
  set passage_left  [expr {$east_table_left + $table_width + $halo}]
  set passage_right [expr {$column_left - $halo}]
  set column_top    [expr {$bank0_bottom + $accum_height}]
  foreach {lower upper} [list \
      [expr {max($north_row, $bank0_bottom) - $halo}] [expr {min($core_top, $column_top + $halo)}] \
      [expr {max($core_bottom, $bank3_bottom - $halo)}] [expr {min($core_bottom + $table_height, $bank3_bottom + $accum_height) + $halo}]] {
    if {$upper > $lower} {
      odb::dbBlockage_create $block \
        [expr {round($passage_left * $dbu)}] [expr {round($lower * $dbu)}] \
        [expr {round($passage_right * $dbu)}] [expr {round($upper * $dbu)}]
      puts [format "passage blockage %.2f %.2f %.2f %.2f" $passage_left $lower $passage_right $upper]
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

# Pins of one interface, centred on a point of an edge, on every step um.
# Pins sit on the tracks of their layer, half their length inside the die.
proc place_pin_row {names edge centre step {side_layer Metal3}} {
  upvar die_width die_width die_height die_height
  set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
  set first [expr {round(($centre - $step * ([llength $names] - 1) / 2.0) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $side_layer -location [list 0.5 $first]                         -pin_size {1.0 0.2} }
      east  { place_pin -pin_name $name -layer $side_layer -location [list [expr {$die_width - 0.5}] $first]   -pin_size {1.0 0.2} }
      south { place_pin -pin_name $name -layer Metal2 -location [list $first 0.5]                         -pin_size {0.2 1.0} }
      north { place_pin -pin_name $name -layer Metal2 -location [list $first [expr {$die_height - 0.5}]]  -pin_size {0.2 1.0} }
    }
    set first [expr {$first + $step}]
  }
}

# Bits of a bus, from one index to the other
proc bus {name from to} {
  set step [expr {$to >= $from ? 1 : -1}]
  set bits {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pixel input, west, in the channel between the table rows. Pixels 0 and 1
# face the north tables, pixels 2 and 3 the south ones.
set pixel_pins [concat [bus pix_data 32 63] {pix_eol pix_sof pix_ready pix_valid} [bus pix_data 0 31]]
place_pin_row $pixel_pins west [expr {($core_bottom + $core_top) / 2}] $pixel_step

# Result output, east, banks 0 and 1 north of the accumulator column and
# banks 2 and 3 south of it
set result_control [concat {res_valid res_ready res_last} [bus res_slot 1 0] [bus res_group 5 0]]
set column_top     [expr {$bank0_bottom + $accum_height}]
place_pin_row [concat [bus res_sum 0 63] $result_control] east [expr {($column_top + $core_top) / 2}] \
  $result_step $result_layer
place_pin_row [bus res_sum 127 64] east [expr {($core_bottom + $bank3_bottom) / 2}] $result_step $result_layer

# Register port, south, east of table macro 3
set register_pins [concat {reg_clk reg_rst_n reg_req reg_we} [bus reg_addr 14 0] [bus reg_wdata 31 0] \
                     {reg_ack reg_err} [bus reg_rdata 31 0]]
place_pin_row $register_pins south [expr {($east_table_left + $table_width + $core_right) / 2}] $register_step

# Clocks, resets and test, north, in the gap between the north tables
set north_pins [concat [bus scan_in 7 0] {scan_en test_mode rst_n clk} [bus scan_out 7 0]]
place_pin_row $north_pins north [expr {$east_table_left - $table_gap / 2}] $north_step

# Every port placed
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

# ============================================================================
# Report
# ============================================================================

set report [open $build/2_1_floorplan.rpt w]
puts $report [format "%-22s %12.2f um2" "standard cells"  $cell_area]
puts $report [format "%-22s %12.2f um2" "macros"          $macro_area]
puts $report [format "%-22s %12.2f um2" "core"            [expr {$core_width * $core_height}]]
puts $report [format "%-22s %12.2f x %.2f um" "core outline" $core_width $core_height]
puts $report [format "%-22s %12.2f x %.2f um" "die outline"  $die_width $die_height]
puts $report [format "%-22s %12.2f %%"  "utilization"     $utilization]
puts $report [format "%-22s %12d"       "instances"       [llength [$block getInsts]]]
foreach name [concat [dict values $tables] [dict values $accumulators]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-4s %9.2f %9.2f" $name [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

write_db $build/2_1_floorplan.odb
