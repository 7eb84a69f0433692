# ============================================================================
# floorplan_check.tcl : placed database against floorplan and scan rules
# ============================================================================

# ============================================================================
# Inputs and targets
# ============================================================================

set placed_odb    $::env(PLACED_ODB)
set synth_netlist $::env(SYNTH_NETLIST)
set liberty_files $::env(CHECK_LIBERTY)
set scan_exempt   [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : {}}]
set placement     [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "detailed"}]

# Utilization, aspect and die-area targets come from the outline settings
# (flow/outlines/*.tcl) of the configuration checked. CHECK_OUTLINE can name
# another outline's settings, to see the check fail against them.
set outline_settings [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : $::env(OUTLINE_SETTINGS)}]
if {![file exists $outline_settings]} {
  puts "FAIL floorplan_check: missing outline settings $outline_settings"
  exit 1
}
source $outline_settings
foreach target {target_utilization utilization_margin target_aspect aspect_margin target_die_width die_area_min die_area_max} {
  if {![info exists $target]} {
    puts "FAIL floorplan_check: $outline_settings sets no $target"
    exit 1
  }
}

set halo_um            20.0
set channel_um         160.0
set edge_gap_um        50.0
set lowest_layer       Metal1
set highest_layer      Metal5
set forbidden_layer    TopMetal2
set chain_count        8
set chain_clocks       {clk 7 reg_clk 1}

set failures 0
set items    0

proc result {item passed text} {
  incr ::items
  if {$passed} {
    puts [format "  %-4s %-24s %s" ok $item $text]
  } else {
    incr ::failures
    puts [format "  %-4s %-24s %s" FAIL $item $text]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

foreach path [concat $placed_odb $synth_netlist $liberty_files] {
  if {![file exists $path]} {
    puts "FAIL floorplan_check: missing $path"
    exit 1
  }
}

read_db $placed_odb
foreach path $liberty_files {
  read_liberty $path
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts "placed database     $placed_odb"
puts "synthesis netlist   $synth_netlist"
puts "outline targets     $outline_settings"

# ============================================================================
# Starting utilization
# ============================================================================

# OpenROAD's definition: the synthesised netlist's cells, macros included,
# over the core area. Cells are counted from the netlist itself, because
# the floorplan already removes buffers and adds tie cells.
set cell_area    0.0
set macro_area   0.0
set cell_count   0
set unknown      {}
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master_name instance_name]} {
    continue
  }
  if {$master_name eq "module"} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $channel
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Cells of the placed database, for comparison
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

puts ""
puts "Utilization"
puts [format "  %-22s %12d" "synthesised instances" $cell_count]
puts [format "  %-22s %12.1f um2" "synthesised cells" $cell_area]
puts [format "  %-22s %12.1f um2" "placed cells" $placed_area]
puts [format "  %-22s %12.1f um2" "macros" $macro_area]
puts [format "  %-22s %12.1f um2" "core" $core_area]
result netlist_cells [expr {[llength $unknown] == 0 && $cell_count > 0}] \
  "$cell_count instances read, [llength [lsort -unique $unknown]] cell types not in the database [lrange [lsort -unique $unknown] 0 4]"
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f %% (target %.1f +/- %.1f)" $utilization $target_utilization $utilization_margin]

# ============================================================================
# Outline
# ============================================================================

set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die_aspect  [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]

puts ""
puts "Outline"
result die_aspect [expr {abs($die_aspect - $target_aspect) <= $aspect_margin}] \
  [format "%.1f x %.1f um, %.3f : 1 (target %.2f +/- %.2f)" $die_width $die_height $die_aspect $target_aspect $aspect_margin]
result core_aspect [expr {abs($core_aspect - $target_aspect) <= $aspect_margin}] \
  [format "%.1f x %.1f um, %.3f : 1" $core_width $core_height $core_aspect]
result die_width [expr {abs($die_width - $target_die_width) < 0.005}] \
  [format "%.2f um (target %.2f)" $die_width $target_die_width]
set die_area [expr {$die_width * $die_height}]
result die_area [expr {$die_area >= $die_area_min && $die_area <= $die_area_max}] \
  [format "%.0f um2 (target %.0f to %.0f)" $die_area $die_area_min $die_area_max]

# ============================================================================
# Macros
# ============================================================================

set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

set tables  {}
set accumulators {}
set macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    set index -1
  }
  if {[string match *1P_1024x64* [$master getName]]} {
    lappend tables [list $index $inst]
  } elseif {[string match *2P_256x32* [$master getName]]} {
    lappend accumulators [list $index $inst]
  }
}

puts ""
puts "Macros"
result macro_count [expr {[llength $tables] == 4 && [llength $accumulators] == 4 && [llength $macros] == 8}] \
  "[llength $tables] tables, [llength $accumulators] accumulators, [llength $macros] macros"

# Tables 0 and 1 along the north edge in R0, 2 and 3 along the south edge in MX
foreach entry [lsort -integer -index 0 $tables] {
  lassign $entry index inst
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set top    [microns [$box yMax]]
  set bottom [microns [$box yMin]]
  if {$index == 0 || $index == 1} {
    set gap    [expr {$core_top - $top}]
    set passed [expr {$orient eq "R0" && $gap >= 0 && $gap <= $edge_gap_um}]
    result "table_$index" $passed [format "%s, %.1f um below the north core edge (rule R0, north)" $orient $gap]
  } elseif {$index == 2 || $index == 3} {
    set gap    [expr {$bottom - $core_bottom}]
    set passed [expr {$orient eq "MX" && $gap >= 0 && $gap <= $edge_gap_um}]
    result "table_$index" $passed [format "%s, %.1f um above the south core edge (rule MX, south)" $orient $gap]
  } else {
    result table_name 0 "no table index in [$inst getName]"
  }
}

# Accumulators in one column at the east edge, R0 above MX in each pair
set column {}
foreach entry $accumulators {
  lassign $entry index inst
  lappend column [list [microns [[$inst getBBox] yMin]] $index $inst]
}
set column [lsort -real -decreasing -index 0 $column]

set expected_orients {R0 MX R0 MX}
set position 0
set lefts {}
foreach entry $column {
  lassign $entry bottom index inst
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set gap    [expr {$core_right - [microns [$box xMax]]}]
  lappend lefts [microns [$box xMin]]
  set passed [expr {$orient eq [lindex $expected_orients $position] && $gap >= 0 && $gap <= $edge_gap_um}]
  result "accumulator_$index" $passed \
    [format "%s, %.1f um from the east core edge, position %d from the top (rule %s)" \
      $orient $gap [expr {$position + 1}] [lindex $expected_orients $position]]
  incr position
}

if {[llength $column] == 4} {
  set spread [expr {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts]}]
  result accumulator_column [expr {$spread < 1.0}] [format "left edges within %.2f um" $spread]

  # Channel inside each facing pair
  foreach {upper lower} {0 1 2 3} pair {north south} {
    set upper_inst [lindex $column $upper 2]
    set lower_inst [lindex $column $lower 2]
    set channel [expr {[microns [[$upper_inst getBBox] yMin]] - [microns [[$lower_inst getBBox] yMax]]}]
    result "${pair}_channel" [expr {$channel >= $channel_um - 0.5}] \
      [format "%.1f um between the pair (at least %.0f)" $channel $channel_um]
  }

  # Banks 0 and 1 form the north pair, beside the pins of res_sum[63:0]
  set north_banks [lsort -integer [list [lindex $column 0 1] [lindex $column 1 1]]]
  result north_pair_banks [expr {$north_banks eq {0 1}}] "banks $north_banks in the north pair"
}

# ============================================================================
# Halos
# ============================================================================

set halo [expr {round($halo_um * [$tech getDbUnitsPerMicron])}]

# Rows, which cut_rows removes from a halo
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Hard placement blockages
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

puts ""
puts "Halos"

set keep_out_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] - $halo}]
  set y0  [expr {[$box yMin] - $halo}]
  set x1  [expr {[$box xMax] + $halo}]
  set y1  [expr {[$box yMax] + $halo}]
  lappend keep_out_boxes [list $x0 $y0 $x1 $y1 [$inst getName]]

  # A halo on the instance, or a ring of points half a halo out from the
  # macro edge that lies under hard blockages or outside every row.
  set instance_halo [$inst getHalo]
  set halo_sides 0
  if {$instance_halo ne "NULL"} {
    set halo_sides [expr {min([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax], [$instance_halo yMax]) >= $halo}]
  }
  set step   [expr {round(10.0 * [$tech getDbUnitsPerMicron])}]
  set offset [expr {$halo / 2}]
  set open_points 0
  set points 0
  for {set x [expr {$x0 + $offset}]} {$x <= $x1 - $offset} {incr x $step} {
    foreach y [list [expr {$y0 + $offset}] [expr {$y1 - $offset}]] {
      if {$y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      incr points
      if {![covered $x $y $hard_blockages] && [covered $x $y $rows]} {
        incr open_points
      }
    }
  }
  for {set y [expr {$y0 + $offset}]} {$y <= $y1 - $offset} {incr y $step} {
    foreach x [list [expr {$x0 + $offset}] [expr {$x1 - $offset}]] {
      if {$x < [$core xMin] || $x > [$core xMax]} {
        continue
      }
      incr points
      if {![covered $x $y $hard_blockages] && [covered $x $y $rows]} {
        incr open_points
      }
    }
  }
  set kind [expr {$halo_sides ? "instance halo" : "blockages or cut rows"}]
  result "keep_out" [expr {$halo_sides || $open_points == 0}] \
    "[string map {"\\" ""} [$inst getName]]: $kind, $open_points of $points ring points open"
}

# No standard cell inside a keep-out
set intruders 0
set examples  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_out_boxes {
    lassign $keep_out x0 y0 x1 y1 macro
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {[llength $examples] < 5} {
        lappend examples "[string map {"\\" ""} [$inst getName]] near [string map {"\\" ""} $macro]"
      }
      break
    }
  }
}
# Global placement is not legal yet, so cells are judged on the detailed one.
if {$placement eq "detailed"} {
  result cells_in_keep_outs [expr {$intruders == 0}] "$intruders standard cells within $halo_um um of a macro [join $examples {, }]"
} else {
  puts [format "  %-4s %-24s %s" -- cells_in_keep_outs "not judged on $placement placement ($intruders cells within $halo_um um of a macro)"]
}

# ============================================================================
# Pins
# ============================================================================

puts ""
puts "Pins"

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced  {}
set sides      [dict create]
set pins       0
set supplies   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set plain [string map {"\\" ""} $name]

  # Supply pins are the grid's straps, not edge pins
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $plain
    continue
  }

  if {[regexp {^pix_} $plain]} {
    set rule west
  } elseif {[regexp {^res_} $plain]} {
    set rule east
  } elseif {[regexp {^reg_} $plain]} {
    set rule south
  } elseif {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $plain]} {
    set rule north
  } else {
    set rule none
  }

  set side unplaced
  set middle_y 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
    }
  }
  dict lappend sides "$rule $side" $plain
  incr pins

  # res_sum[63:0] north of the middle, res_sum[127:64] south of it
  if {[regexp {^res_sum\[(\d+)\]$} $plain -> bit] && $side eq "east"} {
    if {($bit < 64) != ($middle_y > $die_middle)} {
      lappend misplaced "$plain (half)"
    }
  }
  if {$rule ne $side} {
    lappend misplaced "$plain ($side, rule $rule)"
  }
}
foreach key [lsort [dict keys $sides]] {
  lassign $key rule side
  set names [dict get $sides $key]
  puts [format "  %-10s %-10s %4d  %s" "rule $rule" "on $side" [llength $names] [join [lrange $names 0 3] " "]]
}
puts [format "  %-21s %4d  %s" "supply, not judged" [llength $supplies] [join $supplies " "]]
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$pins pins, [llength $misplaced] misplaced [join [lrange $misplaced 0 9] {, }]"

# ============================================================================
# Layers
# ============================================================================

puts ""
puts "Layers"

set lowest  [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set lowest_name  [expr {$lowest  > 0 ? [[$tech findRoutingLayer $lowest] getName] : "unset"}]
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
result routing_layers [expr {$highest_name eq $highest_layer && $lowest_name ne "unset"}] \
  "signal routing $lowest_name to $highest_name (rule within $lowest_layer to $highest_layer, up to $highest_layer)"

# Shapes on the top layer: pins, supply wires, obstructions and fill
set shapes   0
set owners   {}
set routed   0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $forbidden_layer} {
        incr shapes
        lappend owners "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
      } else {
        lappend layers [[$sbox getTechLayer] getName]
      }
      if {$forbidden_layer in $layers} {
        incr shapes
        lappend owners "supply [$net getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $forbidden_layer} {
    incr shapes
    lappend owners obstruction
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $forbidden_layer} {
    incr shapes
    lappend owners fill
  }
}
result no_top_metal [expr {$shapes == 0}] "$shapes shapes on $forbidden_layer [join [lsort -unique $owners] {, }]"

# Routed signal wires are read from the GDS by no_topmetal2.py instead.
result placed_only [expr {$routed == 0}] "$routed nets with routed wires (a placed database has none)"

# ============================================================================
# Scan
# ============================================================================

puts ""
puts "Scan"

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock port of a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "inst"} {
      return none
    }
    set inst   [$object getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [input_net $inst CLK]
    } elseif {[is_buffer $master]} {
      set net [first_input $inst]
    } else {
      return [$master getName]
    }
  }
  return none
}

# Source of a scan data input, through buffers: a port or a flop
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [list port [$object getName]]
    }
    if {$kind ne "inst"} {
      return [list none {}]
    }
    set inst [$object getInst]
    if {[is_buffer [$inst getMaster]]} {
      set net [first_input $inst]
    } else {
      return [list inst $inst]
    }
  }
  return [list none {}]
}

# Flops, edge-triggered, with or without scan
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  lappend flops [sta::sta_to_db_inst $cell]
}
set plain_flops {}
set scan_flops  {}
foreach inst $flops {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
    continue
  }
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [string map {"\\" ""} [$inst getName]]]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend plain_flops $inst
  }
}
set names {}
foreach inst [lrange $plain_flops 0 4] {
  lappend names [$inst getName]
}
result scan_replaced [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $flops] flops, [llength $scan_flops] scan flops, [llength $plain_flops] without scan and not exempt [join $names {, }]"

# Links from each scan flop to the one that feeds its scan input
set next_flop  [dict create]
set heads      {}
set unlinked   0
foreach inst $scan_flops {
  lassign [scan_source [input_net $inst SCD]] kind object
  if {$kind eq "port"} {
    lappend heads [list $object $inst]
  } elseif {$kind eq "inst" && [[$object getMaster] findMTerm SCD] ne "NULL"} {
    dict lappend next_flop [$object getName] $inst
  } else {
    incr unlinked
  }
}

# Ports fed by the end of a chain
set chain_outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [scan_source [$bterm getNet]] kind object
  if {$kind eq "inst"} {
    dict lappend chain_outputs [$object getName] [$bterm getName]
  }
}

set chains      {}
set forks       0
set in_chains   0
set clock_count [dict create]
foreach head [lsort -index 0 $heads] {
  lassign $head port inst
  set length 0
  set clocks {}
  while {1} {
    incr length
    lappend clocks [clock_port [input_net $inst CLK]]
    set successors [expr {[dict exists $next_flop [$inst getName]] ? [dict get $next_flop [$inst getName]] : {}}]
    if {[llength $successors] > 1} {
      incr forks
    }
    if {[llength $successors] == 0 || $length > 100000} {
      break
    }
    set inst [lindex $successors 0]
  }
  set outputs [expr {[dict exists $chain_outputs [$inst getName]] ? [dict get $chain_outputs [$inst getName]] : "none"}]
  set clocks  [lsort -unique $clocks]
  incr in_chains $length
  lappend chains [list $port $outputs $length $clocks]
  if {[llength $clocks] == 1} {
    dict incr clock_count [lindex $clocks 0]
  } else {
    dict incr clock_count mixed
  }
}

foreach chain $chains {
  lassign $chain port outputs length clocks
  puts [format "  %-14s -> %-16s %6d flops  on %s" [string map {"\\" ""} $port] [string map {"\\" ""} [join $outputs " "]] $length [join $clocks " "]]
}
set ports_ok 1
foreach chain $chains {
  lassign $chain port outputs
  set port [string map {"\\" ""} $port]
  set outputs [string map {"\\" ""} $outputs]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> index] || "scan_out\[$index\]" ni $outputs} {
    set ports_ok 0
  }
}
result chain_count [expr {[llength $chains] == $chain_count}] "[llength $chains] chains (rule $chain_count)"
result chain_ports [expr {$ports_ok && [llength $chains] > 0}] "each chain from scan_in\[k\] to scan_out\[k\]"
result chain_clocks [expr {[lsort -stride 2 [dict get $clock_count]] eq [lsort -stride 2 $chain_clocks]}] \
  "chains by clock: $clock_count (rule $chain_clocks)"
result chain_members [expr {$in_chains == [llength $scan_flops] && $unlinked == 0 && $forks == 0}] \
  "$in_chains of [llength $scan_flops] scan flops in chains, $unlinked with a scan input from logic, $forks forks"

# ============================================================================
# Verdict
# ============================================================================

puts ""
if {$failures > 0} {
  puts "FAIL floorplan_check: $failures of $items items failed"
  exit 1
}
puts "PASS floorplan_check: all $items items"
exit 0
