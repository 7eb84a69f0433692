# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/5_2_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]

# Routing resources as the global route stage set them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ============================================================================
# Parasitics
# ============================================================================

# Placed wires for new nets, the extraction of each corner for every routed
# one. ECO_SPEF may name other extractions, with %s for the corner, such as
# sign-off's own.
set spef_pattern $build/5_3_eco_input_%s.spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef_pattern $::env(ECO_SPEF)
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [format $spef_pattern $corner]
}

# ============================================================================
# Timing before the edits
# ============================================================================

# The repair's own slew target, as at the clock tree and global routing
set_max_transition 0.75 [current_design]

proc eco_summary {label} {
  set line $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  return $line
}
sta::worst_slack_cmd max
set before_summary [eco_summary "before"]
puts "eco: $before_summary"

# Margins that the repair works to, and below which the stage edits. Hold
# repair times the nets that it adds on placed estimates, and their routed
# wires have taken up to 30 ps of fast-corner hold back, so it works to
# 0.1 ns. The stage also edits when setup is under its target, for the
# delay cells at early capture clocks below.
set setup_margin 0.10
set hold_margin  0.10
set needed 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] * 1e9 < $::setup_keep || [sta::worst_slack_scene $scene min] * 1e9 < $hold_margin} {
    set needed 1
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set needed 1
}

# Clock balance on the routed extraction: the clk registers are held within
# 2 x skew_half of their mean (flow/eco_skew.tcl)
source flow/eco_skew.tcl
source $::env(OUTLINE_SETTINGS)
set skew_half $tree_skew_half
set skew_step 0.12
set skew_delay_count 0
set skew_lift_count  0
set skew_move_count  0
set skew_blocked     {}
set clk_arrivals {}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {[string match {*df*} [get_property $cell ref_name]]} {
    lappend clk_arrivals [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
  }
}
set clk_spread [expr {[tcl::mathfunc::max {*}$clk_arrivals] - [tcl::mathfunc::min {*}$clk_arrivals]}]
puts [format "eco: clk register spread %.3f ns" $clk_spread]
if {$clk_spread > 2 * $skew_half} {
  set needed 1
}

# Register clock pins at the far end of a long clock wire, such as a lift of
# the tree stage across the table channel. The sign-off holds register clock
# pins to 150 ps of slew at the typical corner, which is about 1.4 times
# less than the slow corner's slew on the same wires, so pins over 0.20 ns
# at the slow corner get a buffer of their own (Edits, below).
set clock_slew_limit 0.20
set long_clock_pins [dict create]
foreach cell [all_registers -edge_triggered] {
  if {![string match {*df*} [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/CLK]
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    set db_pin [sta::sta_to_db_pin $pin]
    dict lappend long_clock_pins [[$db_pin getNet] getName] $db_pin
    puts [format "eco: clock pin %s slew %.3f ns at the slow corner" [get_full_name $pin] $slew]
  }
}
if {[dict size $long_clock_pins] > 0} {
  set needed 1
}

# Cells whose outputs drive no pin
proc loadless_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend found $inst
    }
  }
  return $found
}
if {[llength [loadless_cells $block]] > 0} {
  set needed 1
}

# Nothing to repair: the routed database passes through
if {!$needed} {
  puts "eco: no edits needed"
  write_db $build/5_3_eco.odb
  set report [open $build/5_3_eco.rpt w]
  puts $report "eco: $before_summary"
  puts $report "eco: no edits, the routed database passes through"
  close $report
  exit
}

# ============================================================================
# Netlist before the edits
# ============================================================================

# Cells and pin counts
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
# Pins of each net, so that a net that lost one pin and gained another is
# routed again too
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# ============================================================================
# Edits
# ============================================================================

global_route -start_incremental

# flow/eco_hold_pins.txt, when it exists, lists endpoints that hold repair
# leaves behind, one pin a line. Each gets a delay cell right at its pin.
set eco_count 0
if {[file exists flow/eco_hold_pins.txt]} {
  set file [open flow/eco_hold_pins.txt]
  foreach name [split [read $file] "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set pin [get_pins $name]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$eco_count -net_name eco_hold_net
    incr eco_count
  }
  close $file
}

# Registers that capture below the setup target get delay cells ahead of
# their clock pin, as far as their own paths have slack to give, two at most
set skew_count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
                -slack_max $::setup_keep] {
  set slack [get_property $path slack]
  set inst  [get_cells -of_objects [get_property $path endpoint]]
  if {![string match {*df*} [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin [get_pins [get_full_name $inst]/CLK]
  set from      [lindex [find_timing_paths -from $inst -path_delay max -corner slow] 0]
  set cells     [expr {min(int(ceil(($::setup_keep - $slack) / 0.135)), int(([get_property $from slack] - $::setup_keep) / 0.135), 2)}]
  puts [format "eco: useful skew at %s, %.3f ns, own paths %.3f ns, %d delay cells" [get_full_name $inst] $slack \
    [get_property $from slack] [expr {max($cells, 0)}]]
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -buffer_name eco_skew_$skew_count -net_name eco_skew_net
    incr skew_count
  }
}

# Long clock wires: a buffer halfway between the net's driver and the centre
# of its slow pins drives those pins, ahead of the clock balance, which then
# judges them behind it
set repeat_count 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name db_pins} $long_clock_pins {
  set net [$block findNet $net_name]
  lassign [[[skew_driver $net] getInst] getLocation] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach db_pin $db_pins {
    lassign [[$db_pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + $sum_x / [llength $db_pins]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $db_pins]) / 2.0 / $dbu}]
  set loads [lmap db_pin $db_pins {skew_sta_pin $db_pin}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list $x $y] -buffer_name eco_clock_repeat_$repeat_count -net_name eco_clock_repeat_net
  puts [format "eco: clock repeater on %s for %d pins at %.1f %.1f um" $net_name [llength $db_pins] $x $y]
  incr repeat_count
}

# Clock balance, in one round: a second round would judge the first one's
# new nets on placed estimates and its moved pins on their old extraction,
# which run E2b found up to 0.3 ns off
skew_balance $block
foreach entry $skew_blocked {
  puts "eco: clock balance held back: $entry"
}
puts "eco: clock balance: $skew_delay_count delay buffers, $skew_lift_count buffered lifts, $skew_move_count pins moved"

# Repair at both corners. The margins keep the macro pins, whose Liberty
# limit is 0.6 ns, clear of sign-off's derated bar.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $::setup_keep

# Buffers and inverters that drive nothing are removed, whether repair or
# the clock tree left them, and their drivers are checked again. Any other
# cell without loads stops the stage.
set removed_count 0
set loadless [loadless_cells $block]
while {[llength $loadless] > 0} {
  foreach inst $loadless {
    set master [[$inst getMaster] getName]
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      error "[$inst getName] ($master) drives nothing after the repair"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    puts "eco: [$inst getName] ($master) drives nothing and is removed"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed_count
  }
  set loadless [loadless_cells $block]
}

# Only new and resized cells move
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 2] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# A net is touched when it is new, its pin count changed, or one of its
# cells is new, resized or moved. Its old wires go, so that the router
# draws it afresh from the incremental guides.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set cell [$inst getName]
    if {![dict exists $before_cells $cell] || [lrange [dict get $before_cells $cell] 0 1] ne [$inst getLocation]
        || [lindex [dict get $before_cells $cell] 2] ne [[$inst getMaster] getName]} {
      dict set touched $name $net
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_cells] cells changed, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt

set route_args [list \
  -output_drc           $build/5_3_eco_drc.rpt \
  -verbose              1]

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again. Each round repairs
# and routes again, which can break the rule on another net, so the rounds
# go on until a check finds none, five at most, and the stage stops if one
# is still left.
set antenna_clean 0
for {set round 0} {$round < 5} {incr round} {
  if {![check_antennas -report_file $build/5_3_eco_antennas.rpt]} {
    set antenna_clean 1
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
if {!$antenna_clean && [check_antennas -report_file $build/5_3_eco_antennas.rpt]} {
  write_db $build/5_3_eco_failed.odb
  error "antenna violations are left after five rounds of repair, see $build/5_3_eco_antennas.rpt"
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build/5_3_eco_failed.odb
  error "the ECO's detailed routing ended with $violations violations, see $build/5_3_eco_drc.rpt"
}

# ============================================================================
# Database and report
# ============================================================================

if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}
write_db $build/5_3_eco.odb

# Timing after the edits, on placed wires for the touched nets: the
# finishing stage extracts the result
set report [open $build/5_3_eco.rpt w]
puts $report "eco: $before_summary"
puts $report "eco: [eco_summary after]  (touched nets on placed estimates)"
puts $report "eco: [llength $changed_cells] cells changed, [dict size $touched] nets routed again, $removed_count cells without loads removed, $eco_count delay cells from flow/eco_hold_pins.txt"
puts $report "eco: clock balance: $skew_delay_count delay buffers, $skew_lift_count buffered lifts, $skew_move_count pins moved"
puts $report "eco: clock repeaters: $repeat_count"
close $report
