# ============================================================================
# eco.tcl : timing ECO on the routed and filled database
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/6_final.odb
remove_fillers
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

# ECO_SPEF names the extraction of each corner with %s for the corner, such
# as sign-off's own. The flow's extraction serves by default.
set spef_pattern $build/6_final_%s.spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef_pattern $::env(ECO_SPEF)
}
# Placed wires for the new nets, the extraction for every other
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [format $spef_pattern $corner]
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

# ECO_HOLD_PINS lists endpoints that hold repair leaves behind. Each gets a
# delay cell right at its pin.
set eco_count 0
if {[info exists ::env(ECO_HOLD_PINS)]} {
  foreach name $::env(ECO_HOLD_PINS) {
    set pin [get_pins $name]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$eco_count -net_name eco_hold_net
    incr eco_count
  }
}

# Repair at both corners
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold  -hold_margin  0.05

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

global_route -end_incremental -congestion_report_file $build/6_1_eco_congestion.rpt

set route_args [list \
  -output_drc           $build/6_1_eco_drc.rpt \
  -verbose              1]

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $build/6_1_eco_antennas.rpt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build/6_1_eco_failed.odb
  error "the ECO's detailed routing ended with $violations violations, see $build/6_1_eco_drc.rpt"
}

# ============================================================================
# Fill and views
# ============================================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/6_1_eco_legality.rpt

write_db      $build/6_1_eco.odb
write_def     $build/6_1_eco.def
write_verilog -remove_cells $fill_cells $build/6_1_eco.v
