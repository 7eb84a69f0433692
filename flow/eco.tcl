# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

# Reads the routed database and its extraction (eco_extract.tcl), repairs
# what is left at either corner, and routes the touched nets again. With
# nothing to repair, the routed database passes through unchanged. The
# finishing stage then fills, extracts and writes the final views.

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

# Placed wires for new nets, the extraction for every routed one. ECO_SPEF
# may name another extraction of each corner, with %s for the corner, such
# as sign-off's own.
set spef_pattern $build/5_3_eco_input.spef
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

# Margins that the repair works to, and below which the stage edits
set setup_margin 0.05
set hold_margin  0.05
set needed 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] * 1e9 < $setup_margin || [sta::worst_slack_scene $scene min] * 1e9 < $hold_margin} {
    set needed 1
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set needed 1
}

# Register clock pins over the clock slew target at either corner. The
# sign-off bar is 150 ps at the typical corner; the slow corner's slew is
# 1.16 to 1.29 times the typical one on this tree, so 150 ps at the slow
# corner leaves room.
set clock_slew_target 0.150
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_target} {
    lappend slow_clock_pins $pin
  }
}
puts "eco: [llength $slow_clock_pins] register clock pins over $clock_slew_target ns"
if {[llength $slow_clock_pins] > 0} {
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
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [llength [$net getITerms]]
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

# Clock leaves. The tree builder clusters sinks without regard to the
# macros, so some leaf nets join registers above and below an accumulator
# macro, or lie on the far side of one from their buffer, and the router
# takes them round the macro (1.6 mm of wire for a net whose pins span
# 125 x 246 um). Each such net's loads are grouped, with groups more than 100 um
# apart kept separate (a macro is 137 um tall), and each group that lies
# over 60 um from the driver gets its own buffer at its centre.
set leaf_count 0
set leaf_nets [dict create]
foreach pin $slow_clock_pins {
  set sta_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $sta_net]
  dict set leaf_nets [$net getName] [list $net $sta_net]
}
dict for {net_name nets} $leaf_nets {
  lassign $nets net sta_net
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set entry [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  if {$driver eq ""} {
    puts "eco: clock net $net_name has no driver, left as it is"
    continue
  }
  # Single-linkage groups at 100 um
  set groups {}
  foreach load $loads {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 0] - [lindex $load 0]) + abs([lindex $member 1] - [lindex $load 1]) <= 100.0} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    lappend joined $load
    set groups [concat $rest [list $joined]]
  }
  set handled 0
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach member $group {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {abs($cx - [lindex $driver 0]) + abs($cy - [lindex $driver 1]) <= 60.0} {
      continue
    }
    set pins {}
    foreach member $group {
      lappend pins [get_pins [lindex $member 2]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $pins \
      -location [list $cx $cy] -buffer_name eco_clkleaf_$leaf_count -net_name eco_clkleaf_net
    puts [format "eco: clock net %s: %d loads at (%.1f, %.1f) get eco_clkleaf_%d, driver at (%.1f, %.1f)" \
      $net_name [llength $group] $cx $cy $leaf_count [lindex $driver 0] [lindex $driver 1]]
    # The new buffer takes the leaf driver's own input, so that its group
    # keeps the latency that it had, where the parent net has room
    set first_load [lindex [lindex $group 0] 2]
    set load_iterm [$block findITerm $first_load]
    set new_inst ""
    foreach iterm [[$load_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_inst [$iterm getInst]
      }
    }
    set driver_inst [$block findInst [file dirname [lindex $driver 2]]]
    if {$new_inst ne "" && $driver_inst ne "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      set parent [[$driver_inst findITerm A] getNet]
      set parent_loads 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          incr parent_loads
        }
      }
      if {$parent_loads < 8} {
        set input [$new_inst findITerm A]
        $input disconnect
        $input connect $parent
        puts [format "eco:   %s hung on %s (%d loads before)" [$new_inst getName] [$parent getName] $parent_loads]
      }
    }
    incr leaf_count
    incr handled
  }
  if {!$handled} {
    puts "eco: clock net $net_name has every load group within 60 um of its driver, left as it is"
  }
}

# The timer kept the old slews below some new clock buffers until its
# delays were invalidated (seen on this block: sinks read 0.26 ns behind a
# buffer that drives 0.04 ns). sta::network_changed is not used: after it
# every slack read infinite and the repair below found nothing. The
# parasitics are set again as above.
if {$leaf_count > 0} {
  sta::delays_invalid
  sta::arrivals_invalid
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [format $spef_pattern $corner]
  }
}

# Repair at both corners. The margins keep the macro pins, whose Liberty
# limit is 0.6 ns, clear of sign-off's derated bar.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin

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
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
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

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $build/5_3_eco_antennas.rpt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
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
puts $report "eco: [llength $changed_cells] cells changed, [dict size $touched] nets routed again, $leaf_count clock-leaf buffers, $eco_count delay cells from flow/eco_hold_pins.txt"
close $report
