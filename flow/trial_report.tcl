# ============================================================================
# trial_report.tcl : table channel density and global route congestion
# ============================================================================

set build    $::env(BUILD)
set odb_file $::env(TRIAL_ODB)
set stage    $::env(TRIAL_STAGE)
set out      $build/trial

set_thread_count 4

if {![file exists $odb_file]} {
  error "trial_report: missing $odb_file"
}
file mkdir $out
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The grt stage is routed again, so its database must hold global routes.
# The database that a failed global route left (TRIAL_FAILED=1) holds none,
# and only the fresh route is reported for it.
set failed [expr {[info exists ::env(TRIAL_FAILED)] && $::env(TRIAL_FAILED)}]
if {$stage eq "grt" && !$failed} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    error "trial_report: $odb_file holds no global routes"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Area of a box inside the channel, in dbu2
proc overlap {box} {
  lassign $::channel left bottom right top
  set width  [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# ============================================================================
# Table channel
# ============================================================================

# Table macros by master, split into rows at the middle of the core. The
# halo is the floorplan's; the database keeps only the rows it cut.
set halo         [expr {round(20.0 * $dbu)}]
set core_middle  [expr {([$core yMin] + [$core yMax]) / 2}]
set north_tables {}
set south_tables {}
set macros       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [$inst getName] $box
  if {[$master getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    continue
  }
  if {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
    lappend north_tables $box
  } else {
    lappend south_tables $box
  }
}
if {[llength $north_tables] != 2 || [llength $south_tables] != 2} {
  error "trial_report: expected two table macros in each row, found [llength $north_tables] north and [llength $south_tables] south"
}

set channel_bottom [expr {max([[lindex $south_tables 0] yMax], [[lindex $south_tables 1] yMax]) + $halo}]
set channel_top    [expr {min([[lindex $north_tables 0] yMin], [[lindex $north_tables 1] yMin]) - $halo}]
set channel_right  [$core xMin]
foreach box [concat $north_tables $south_tables] {
  set channel_right [expr {max($channel_right, [$box xMax])}]
}
set channel [list [$core xMin] $channel_bottom $channel_right $channel_top]

# ============================================================================
# Density
# ============================================================================

# Every placed core cell counts, antenna diodes and tie cells included.
# Fill, decap, tap and endcap cells are left out; none stand before the
# finishing stage.
set channel_cells 0.0
set core_cells    0.0
set counted       0
set excluded      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} {
    incr excluded
    continue
  }
  incr counted
  set core_cells    [expr {$core_cells + double([$master getWidth]) * [$master getHeight]}]
  set channel_cells [expr {$channel_cells + [overlap [$inst getBBox]]}]
}

set channel_rows 0.0
set core_rows    0.0
foreach row [$block getRows] {
  set box       [$row getBBox]
  set core_rows [expr {$core_rows + double([$box dx]) * [$box dy]}]
  set channel_rows [expr {$channel_rows + [overlap $box]}]
}
if {$channel_rows == 0 || $core_rows == 0} {
  error "trial_report: no rows in the channel or the core"
}

# Half-perimeter wire length from pin centres, signal and clock nets
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    incr hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}

set density [list \
  database             $odb_file \
  die_um               [box_um $die] \
  core_um              [box_um $core] \
  channel_um           [format "%.2f %.2f %.2f %.2f" {*}[lmap value $channel {microns $value}]] \
  cells_counted        $counted \
  cells_excluded       $excluded \
  excluded_kinds       "fill decap tap endcap" \
  channel_cell_um2     [format %.1f [expr {$channel_cells / ($dbu * $dbu)}]] \
  channel_row_um2      [format %.1f [expr {$channel_rows / ($dbu * $dbu)}]] \
  channel_density_pct  [format %.2f [expr {100.0 * $channel_cells / $channel_rows}]] \
  core_cell_um2        [format %.1f [expr {$core_cells / ($dbu * $dbu)}]] \
  core_row_um2         [format %.1f [expr {$core_rows / ($dbu * $dbu)}]] \
  core_density_pct     [format %.2f [expr {100.0 * $core_cells / $core_rows}]] \
  hpwl_um              [format %.0f [microns $hpwl]]]

set report [open $out/density_$stage.txt w]
foreach {key value} $density {
  puts $report [format "%-22s %s" $key $value]
  puts [format "%-22s %s" $key $value]
}
close $report

# ============================================================================
# Global route
# ============================================================================

if {$stage ne "grt"} {
  exit 0
}

# Wire length of the routes stored with the database, before any rerouting.
# The table of report_wire_length holds the segment lengths by layer.
proc layer_wire_length {} {
  utl::teeStringBegin
  report_wire_length -net * -global_route -summary
  set text [utl::teeStringEnd]
  set total  0.0
  set layers 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Metal\d)\s+([0-9.]+)um\s} $line -> layer length]} {
      set total [expr {$total + $length}]
      incr layers
    }
  }
  if {!$layers} {
    error "trial_report: no wire length by layer in report_wire_length"
  }
  return $total
}

# The router takes up the stored routes on its first call
if {$failed} {
  set stored_wire none
} else {
  grt::have_routes
  set stored_wire [format %.0f [layer_wire_length]]
}

# Timing views and constraints, so that clock nets are found as in the flow
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# Routing resources of flow/global_route.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [$tech findLayer $name]
}

# Capacity and usage of every GCell and layer into an array
proc read_usage {name} {
  upvar $name usage
  set grid [$::block getGCellGrid]
  foreach layer $::layers {
    for {set x 0} {$x < $::columns} {incr x} {
      for {set y 0} {$y < $::rows} {incr y} {
        set usage([$layer getName],$x,$y) [list [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
      }
    }
  }
}

# Routed pass, with the flow's iterations. Overflow is reported, not fatal.
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out/congestion_$stage.rpt
set router_log [utl::teeStringEnd]

if {![regexp {Total wirelength: ([0-9]+) um} $router_log -> router_wire]} {
  error "trial_report: no total wire length in the router's report"
}
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $router_log \
        -> resource demand router_usage max_h max_v router_overflow]} {
  error "trial_report: no total line in the router's congestion report"
}
set route_wire [layer_wire_length]

set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set columns [llength $grid_x]
set rows    [llength $grid_y]
read_usage routed

# The router stores each GCell's usage with its blocked tracks added,
# obstructions and layer adjustments alike. A second pass that skips every
# net gives the blocked tracks alone, so that the routed usage can be held
# against the free tracks, as the router's overflow is. The skip stays set
# in the router, so this pass comes last. In that pass the macro pins of the
# skipped nets block a track or two of their own, so the blocked count is
# cut back to the routed pass's total where it is over.
# Without its own report file this call wrote one under a garbage name in
# the working folder, the name left over from the routed pass.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0 -allow_congestion -congestion_report_file $out/congestion_${stage}_blocked.rpt
unsuppress_message GRT 280
read_usage blocked

# ============================================================================
# Congestion map
# ============================================================================

# Tracks by direction for each GCell: capacity, blocked and routed usage,
# and the routed share of the free tracks in percent, empty where no track
# is free (under the macros)
set csv [open $out/congestion_$stage.csv w]
puts $csv "x0_um,y0_um,x1_um,y1_um,h_capacity,h_blocked,h_usage,v_capacity,v_blocked,v_usage,h_pct,v_pct"

lassign $channel channel_left channel_bottom channel_right channel_top
array set overflow {h 0 v 0}
set map_demand 0
array set shares   {}
for {set x 0} {$x < $columns} {incr x} {
  set x0 [lindex $grid_x $x]
  set x1 [expr {$x + 1 < $columns ? [lindex $grid_x [expr {$x + 1}]] : [$die xMax]}]
  for {set y 0} {$y < $rows} {incr y} {
    set y0 [lindex $grid_y $y]
    set y1 [expr {$y + 1 < $rows ? [lindex $grid_y [expr {$y + 1}]] : [$die yMax]}]

    array set sum {h,capacity 0 h,blocked 0 h,usage 0 v,capacity 0 v,blocked 0 v,usage 0}
    foreach layer $layers {
      set name [$layer getName]
      set side [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
      lassign $blocked($name,$x,$y) capacity reserved
      lassign $routed($name,$x,$y) capacity total
      set reserved [expr {min($reserved, $total)}]
      set sum($side,capacity) [expr {$sum($side,capacity) + $capacity}]
      set sum($side,blocked)  [expr {$sum($side,blocked) + $reserved}]
      set sum($side,usage)    [expr {$sum($side,usage) + $total - $reserved}]
      set overflow($side)     [expr {$overflow($side) + max(0, $total - $capacity)}]
      set map_demand          [expr {$map_demand + $total - $reserved}]
    }

    set fields [list [format %.2f [microns $x0]] [format %.2f [microns $y0]] \
                     [format %.2f [microns $x1]] [format %.2f [microns $y1]]]
    foreach side {h v} {
      lappend fields [format %g $sum($side,capacity)] [format %g $sum($side,blocked)] [format %g $sum($side,usage)]
    }
    set percents {}
    foreach side {h v} {
      set free [expr {$sum($side,capacity) - $sum($side,blocked)}]
      if {$free > 0} {
        set percent($side) [expr {100.0 * $sum($side,usage) / $free}]
        lappend fields [format %.1f $percent($side)]
        lappend percents $percent($side)
      } else {
        set percent($side) {}
        lappend fields {}
      }
    }
    puts $csv [join $fields ,]

    # Channel, macros and the open rest of the core, by GCell centre
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    if {$centre_x < [$core xMin] || $centre_x > [$core xMax] || $centre_y < [$core yMin] || $centre_y > [$core yMax]} {
      continue
    }
    set region open
    if {$centre_x >= $channel_left && $centre_x <= $channel_right && $centre_y >= $channel_bottom && $centre_y <= $channel_top} {
      set region channel
    }
    foreach {name box} $macros {
      if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
        set region macros
      }
    }
    foreach side {h v} {
      if {$percent($side) ne ""} {
        lappend shares($region,$side) $percent($side)
      }
    }
    if {[llength $percents]} {
      lappend shares($region,worse) [tcl::mathfunc::max {*}$percents]
    }
  }
}
close $csv

# The map holds exactly the router's demand, but for the few tracks at the
# macro pins
if {abs($map_demand - $demand) > 0.02 * $demand} {
  error "trial_report: the map holds [format %g $map_demand] tracks in use against the router's $demand"
}

# ============================================================================
# Summary
# ============================================================================

set summary [list \
  database              $odb_file \
  die_um                [box_um $die] \
  core_um               [box_um $core] \
  channel_um            [dict get $density channel_um] \
  gcell_grid            "$columns x $rows" \
  stored_wire_um        $stored_wire \
  route_wire_um         [format %.0f $route_wire] \
  router_wire_um        $router_wire \
  router_overflow       $router_overflow \
  router_max_h_v        "$max_h $max_v" \
  overflow_h_v          "$overflow(h) $overflow(v)" \
  router_usage_pct      $router_usage \
  router_demand         $demand \
  map_demand            [format %g $map_demand]]

# Share of the free tracks in use: mean and largest over the GCells of the
# channel and of the open rest of the core, horizontal, vertical and the
# worse of the two
foreach region {channel open} {
  foreach side {h v worse} {
    if {![info exists shares($region,$side)] || ![llength $shares($region,$side)]} {
      error "trial_report: no free tracks $side in the $region GCells"
    }
    set values $shares($region,$side)
    lappend summary ${region}_${side}_mean_max_pct [format "%.1f %.1f" \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

foreach {name box} $macros {
  lappend summary macro "[box_um $box] $name"
}

set report [open $out/${stage}_summary.txt w]
foreach {key value} $summary {
  puts $report [format "%-28s %s" $key $value]
  puts [format "%-28s %s" $key $value]
}
close $report
