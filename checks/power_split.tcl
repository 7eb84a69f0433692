# ============================================================================
# power_split.tcl : cell power by group and clock tree by level
# ============================================================================

set build    $::env(SPLIT_BUILD)
set activity $::env(SPLIT_ACTIVITY)
set work     $::env(SPLIT_WORK)
set step     $::env(SPLIT_STEP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set scope    power_dump/bench/dut/netlist
set clocks   {clk reg_clk}

proc fail {message} {
  puts "FAIL power_split: $message"
  exit 1
}

# ============================================================================
# Corner
# ============================================================================

# Power at the typical corner, as the power figures take it. Latencies are
# timed in one session per corner, because OpenSTA mixes the clock latencies
# of corners loaded together.
if {$step eq "power"} {
  set corner    typ
  set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
} elseif {$step eq "latency"} {
  set corner $::env(SPLIT_CORNER)

  # The flow's corner list is read in a child interpreter, which keeps the
  # Liberty files of each corner instead of loading them
  set listing [interp create]
  $listing eval {
    proc define_corners {args} {}
    proc read_liberty {option corner path} {
      lappend ::files($corner) $path
    }
  }
  if {[catch {$listing eval {source flow/corners.tcl}} message]} {
    fail "cannot read flow/corners.tcl: $message"
  }
  if {[catch {$listing eval [list set ::files($corner)]} libraries]} {
    fail "no corner $corner in flow/corners.tcl"
  }
  interp delete $listing
} else {
  fail "unknown step $step"
}

set parasitics $build/6_final_$corner.spef
set inputs [concat $build/6_final.odb $parasitics $libraries constraints/func.sdc]
if {$step eq "power"} {
  lappend inputs $activity/load.vcd $work/latency_slow.txt $work/latency_fast.txt
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# ============================================================================
# Design
# ============================================================================

read_db $build/6_final.odb
foreach path $libraries {
  read_liberty $path
}

# Propagated clocks for the latencies
if {$step eq "latency"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
read_spef $parasitics

set block [ord::get_db_block]

# Name without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {pin} {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# ============================================================================
# Kind of each master
# ============================================================================

set registers [dict create]
foreach cell [all_registers -cells] {
  if {![get_property $cell is_memory]} {
    dict set registers [get_full_name $cell] 1
  }
}

set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $kinds $name]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    set kind physical
  } elseif {$cell eq "NULL" || [get_property $cell liberty_cell] in {"" NULL}} {
    fail "no Liberty cell for [plain [$inst getName]] ($name)"
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[dict exists $registers [get_full_name $cell]]} {
    set kind register
  } else {
    set kind logic
  }
  dict set kinds $name $kind
}

proc kind_of {inst} {
  upvar #0 kinds kinds
  return [dict get $kinds [[$inst getMaster] getName]]
}

# ============================================================================
# Clock trees
# ============================================================================

# Levels of a tree from its port, through buffers, inverters and clock
# gates. Level 0 is the port's own net. Each level holds its cells and the
# nets that they drive. Sinks are the clock pins where the trace ends.
proc trace_tree {clock} {
  upvar #0 block block
  set net    [[$block findBTerm $clock] getNet]
  set levels [list [list {} [list $net]]]
  set sinks  [dict create registers {} macros {} others {}]
  set seen   [dict create]
  set front  [list $net]
  while {[llength $front]} {
    set cells {}
    set nets  {}
    foreach net $front {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set kind [kind_of $inst]
        if {$kind in {buffer inverter gate}} {
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {$kind eq "physical"} {
          continue
        } elseif {$kind in {register macro} && [get_property [sta_pin $pin] is_register_clock]} {
          dict lappend sinks [expr {$kind eq "macro" ? "macros" : "registers"}] $pin
        } else {
          dict lappend sinks others $pin
        }
      }
    }
    if {[llength $cells]} {
      lappend levels [list $cells $nets]
    }
    set front $nets
  }
  return [list $levels $sinks]
}

set trees [dict create]
foreach clock $clocks {
  if {[$block findBTerm $clock] eq "NULL"} {
    fail "no port $clock"
  }
  dict set trees $clock [trace_tree $clock]
}

# Output pins of a level's cells, or the port at level 0
proc level_pins {clock level cells} {
  if {$level == 0} {
    return [list [sta::get_port_pin [get_ports $clock]]]
  }
  set pins {}
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins [sta_pin $output]
      }
    }
  }
  return $pins
}

# Latest rising arrival, ns
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $value
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

# ============================================================================
# Latency step
# ============================================================================

# Arrivals without the block's derates, as the integration notes give the
# insertion delay
if {$step eq "latency"} {
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late  -cell_delay 1.0
  set_timing_derate -early -net_delay  1.0
  set_timing_derate -late  -net_delay  1.0

  set channel [open $work/latency_$corner.txt w]
  foreach clock $clocks {
    lassign [dict get $trees $clock] levels sinks
    set level 0
    foreach entry $levels {
      set arrivals [lmap pin [level_pins $clock $level [lindex $entry 0]] {arrival $pin}]
      puts $channel [format "%s %s %d %.4f %.4f %.4f" $clock $level [llength [lindex $entry 0]] {*}[statistics $arrivals]]
      incr level
    }
    foreach kind {registers macros} {
      set pins [dict get $sinks $kind]
      if {![llength $pins]} {
        continue
      }
      set arrivals [lmap pin $pins {arrival [sta_pin $pin]}]
      puts $channel [format "%s %s %d %.4f %.4f %.4f" $clock $kind [llength $pins] {*}[statistics $arrivals]]
    }
  }
  close $channel
  puts "PASS power_split: $corner latencies written to $work/latency_$corner.txt"
  exit 0
}

# ============================================================================
# Full-load power
# ============================================================================

read_vcd -scope $scope $activity/load.vcd

set report $work/load.power.rpt
sta::redirect_file_begin $report
report_power -digits 6
report_activity_annotation
sta::redirect_file_end

# Groups of report_power in watts
set reported [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "cannot read the $group line of $report: $line"
      }
    }
    dict set reported $group [list $internal $switching $leakage $total]
  } elseif {[regexp {^vcd\s+(\d+)} $line -> annotated]} {
    dict set reported annotated $annotated
  }
}
close $channel
foreach group {Sequential Combinational Clock Macro Total annotated} {
  if {![dict exists $reported $group]} {
    fail "no $group line in $report"
  }
}
set cells_total [expr {[lindex [dict get $reported Sequential] 3] + [lindex [dict get $reported Combinational] 3] \
  + [lindex [dict get $reported Clock] 3]}]

# ============================================================================
# Groups
# ============================================================================

set titles {
  tree      "clock tree buffers and wires"
  gates     "clock gates"
  clocks    "register clock pins"
  registers "registers"
  scatter   "scatter array"
  lanes     "correction lanes"
  sums      "bank sums"
  accum     "accumulators"
  logic     "other logic"
  hold      "hold buffers"
  repair    "repair buffers"
  physical  "fill and antenna cells"
}

set tree_cells [dict create]
dict for {clock entry} $trees {
  foreach level [lindex $entry 0] {
    foreach inst [lindex $level 0] {
      dict set tree_cells $inst $clock
    }
  }
}

# Group of one instance. Buffers off the trees go by the name that their
# repair step gave them, and other cells by their RTL hierarchy.
proc group_of {inst name kind} {
  upvar #0 tree_cells tree_cells
  if {[dict exists $tree_cells $inst]} {
    return [expr {$kind eq "gate" ? "gates" : "tree"}]
  }
  switch $kind {
    macro    { return macro }
    physical { return physical }
    gate     { return gates }
    register { return registers }
  }
  if {$kind in {buffer inverter} && ![regexp {^_\d+_$|\.} $name]} {
    if {[regexp {^(eco_)?hold_?\d+$} $name]} {
      return hold
    }
    if {[regexp {^[A-Za-z][A-Za-z_]*\d+$} $name] && ![regexp {^(clkbuf|delaybuf|clock_|band_root|macro_clock)} $name]} {
      return repair
    }
    return ""
  }
  switch -regexp -- $name {
    {^scatter\.}                 { return scatter }
    {^lanes\[\d+\]\.}            { return lanes }
    {^banks\[\d+\]\.bank_sum}    { return sums }
    {^banks\[\d+\]\.accumulator} { return accum }
  }
  return logic
}

# Prefix of a name for the lists: the first level of the hierarchy, or
# the letters ahead of a buffer's number
proc prefix_of {name} {
  if {[regexp {^([^.]+)\.} $name -> first]} {
    return [regsub -all {\[\d+\]} $first {[*]}]
  }
  if {[regexp {^_\d+_$} $name]} {
    return "(top level)"
  }
  regexp {^[^0-9]*} $name letters
  return "$letters*"
}

proc add {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count internal switching leakage
  lassign $values more_internal more_switching more_leakage
  dict set sums $key [list [incr count] [expr {$internal + $more_internal}] \
    [expr {$switching + $more_switching}] [expr {$leakage + $more_leakage}]]
}

set scene          [sta::cmd_scene]
set groups         [dict create]
set prefixes       [dict create]
set inst_power     [dict create]
set register_cells {}
set unassigned     {}
set instance_count 0
foreach inst [$block getInsts] {
  incr instance_count
  set name  [plain [$inst getName]]
  set kind  [kind_of $inst]
  set group [group_of $inst $name $kind]
  if {$group eq ""} {
    lappend unassigned $name
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$kind eq "physical" && ($cell eq "NULL" || [get_property $cell liberty_cell] in {"" NULL})} {
    set power {0.0 0.0 0.0 0.0}
  } else {
    set power [sta::instance_power $cell $scene]
  }
  dict set inst_power $inst $power
  add groups $group $power
  if {$group in {logic hold repair}} {
    add prefixes [list $group [prefix_of $name]] $power
  }
  if {$kind eq "register"} {
    lappend register_cells $cell
  }
}

# ============================================================================
# Register clock pins
# ============================================================================

# The clock share of a register is its internal power with every pin but
# the clock at zero toggle rate. Each pin keeps its duty from the workload,
# so the state-dependent clock-pin tables are weighed as under load.
# Every duty is read before the first pin is set, since each setting
# makes the next read propagate the activities again.
set data_pins {}
foreach cell $register_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      lappend data_pins [list $pin [lindex [get_property $pin activity] 1]]
    }
  }
}
foreach entry $data_pins {
  lassign $entry pin duty
  sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_internal 0.0
foreach cell $register_cells {
  set clock_internal [expr {$clock_internal + [lindex [sta::instance_power $cell $scene] 0]}]
}
lassign [dict get $groups registers] count internal switching leakage
if {$clock_internal <= 0.0 || $clock_internal >= $internal} {
  fail [format "register clock share %.6f W out of range (register internal power %.6f W)" $clock_internal $internal]
}
dict set groups clocks    [list $count $clock_internal 0.0 0.0]
dict set groups registers [list $count [expr {$internal - $clock_internal}] $switching $leakage]

# ============================================================================
# Clock tree wires
# ============================================================================

set tree_nets {}
dict for {clock entry} $trees {
  foreach level [lindex $entry 0] {
    lappend tree_nets {*}[lindex $level 1]
  }
}
# Routed length on a routed database, the half perimeter of each net's pins
# before detailed routing (SPLIT_WIRES=hpwl)
set wire_length [dict create]
if {[info exists ::env(SPLIT_WIRES)] && $::env(SPLIT_WIRES) eq "hpwl"} {
  set wire_kind "half perimeter of the pins"
  foreach net $tree_nets {
    set box [$net getTermBBox]
    dict set wire_length [plain [$net getName]] [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
} else {
  set wire_kind "routed length"
  set wire_report $work/tree_wires.csv
  file delete -force $wire_report
  report_wire_length -net [lmap net $tree_nets {sta::find_net [$net getName]}] -detailed_route -file $wire_report

  set channel [open $wire_report]
  gets $channel header
  while {[gets $channel line] >= 0} {
    if {![regexp {^drt:\s+(\S+)\s+([0-9.]+)\s+\d+\s*$} $line -> net length]} {
      fail "cannot read a line of $wire_report: $line"
    }
    dict set wire_length [plain $net] $length
  }
  close $channel
  foreach net $tree_nets {
    if {![dict exists $wire_length [plain [$net getName]]]} {
      fail "no routed length for net [plain [$net getName]] in $wire_report"
    }
  }
}

# ============================================================================
# Latencies of the corner sessions
# ============================================================================

set latency [dict create]
foreach timing_corner {slow fast} {
  set path $work/latency_$timing_corner.txt
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock level count mean low high]} {
      fail "cannot read a line of $path: $line"
    }
    dict set latency $timing_corner $clock $level [list $count $mean $low $high]
  }
  close $channel
}

# ============================================================================
# Report
# ============================================================================

# Watts as milliwatts, without a negative zero
proc mw {watts {digits 3}} {
  set text [format "%.*f" $digits [expr {1000.0 * $watts}]]
  if {$text == 0} {
    set text [format "%.*f" $digits 0.0]
  }
  return $text
}

proc total {values} {
  return [tcl::mathop::+ {*}[lrange $values 1 3]]
}

set lines {}
lappend lines "Chert-ROI standard-cell power split and clock tree"
lappend lines ""
lappend lines "Generated by checks/power_split.tcl through make power-split, not edited by hand."
lappend lines ""
lappend lines [format "%-10s %s" build $build]
lappend lines [format "%-10s %s" power "6_final.odb and 6_final_typ.spef at the typical corner (1.20 V, 25 C)"]
lappend lines [format "%-10s %s" activity "full-load window $activity/load.vcd, [dict get $reported annotated] pins annotated"]
lappend lines [format "%-10s %s" latency "6_final_slow.spef and 6_final_fast.spef at the corners of flow/corners.tcl, one session each"]
lappend lines ""

# Power by group
lappend lines "Standard-cell power at full load by group (mW)"
lappend lines ""
lappend lines [format "  %-30s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set sum {0 0.0 0.0 0.0}
foreach {key title} $titles {
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0.0 0.0 0.0}
  }
  set values [dict get $groups $key]
  lassign $values count internal switching leakage
  lappend lines [format "  %-30s %7s %10s %10s %10s %10s %6.1f%%" $title [expr {$key eq "clocks" ? "($count)" : $count}] \
    [mw $internal] [mw $switching] [mw $leakage 4] [mw [total $values]] [expr {100.0 * [total $values] / $cells_total}]]
  set sum [list [expr {[lindex $sum 0] + ($key eq "clocks" ? 0 : $count)}] [expr {[lindex $sum 1] + $internal}] \
    [expr {[lindex $sum 2] + $switching}] [expr {[lindex $sum 3] + $leakage}]]
}
set split_total [total $sum]
set difference  [expr {$split_total - $cells_total}]
lappend lines [format "  %-30s %7d %10s %10s %10s %10s" "sum of the groups" [lindex $sum 0] \
  [mw [lindex $sum 1]] [mw [lindex $sum 2]] [mw [lindex $sum 3] 4] [mw $split_total]]
set cells [lmap index {0 1 2} {expr {[lindex [dict get $reported Sequential] $index] \
  + [lindex [dict get $reported Combinational] $index] + [lindex [dict get $reported Clock] $index]}}]
lappend lines [format "  %-30s %7s %10s %10s %10s %10s" "report_power cells" "" \
  [mw [lindex $cells 0]] [mw [lindex $cells 1]] [mw [lindex $cells 2] 4] [mw $cells_total]]
lappend lines [format "  %-30s %7s %10s %10s %10s %10s %6.3f%%" "difference" "" "" "" "" [mw $difference 4] \
  [expr {100.0 * $difference / $cells_total}]]
set values [dict get $groups macro]
lappend lines [format "  %-30s %7d %10s %10s %10s %10s" "macros, not in the sum" [lindex $values 0] \
  [mw [lindex $values 1]] [mw [lindex $values 2]] [mw [lindex $values 3] 4] [mw [total $values]]]
lappend lines ""
lappend lines "  The report_power cells are its Sequential, Combinational and Clock groups, as in the power"
lappend lines "  figures. Register clock pins are the registers' internal power with every pin but the clock"
lappend lines "  held at zero toggle rate and its duty kept, and the registers line holds the rest of their"
lappend lines "  power. The leaf nets' switching power, register clock pin capacitance included, stays with"
lappend lines "  the tree cells that drive them, and each clock gate's output net with the gate."
lappend lines [format "  Tree and gates give %s mW against the Clock group's %s mW, and the registers" \
  [mw [expr {[total [dict get $groups tree]] + [total [dict get $groups gates]]}]] [mw [lindex [dict get $reported Clock] 3]]]
lappend lines [format "  %s mW against the Sequential group's %s mW." \
  [mw [expr {[total [dict get $groups registers]] + [total [dict get $groups clocks]]}]] [mw [lindex [dict get $reported Sequential] 3]]]
lappend lines ""

# Buffers and other logic by prefix
foreach {group title} {hold "Hold buffers by name" repair "Repair buffers by name" logic "Other logic by hierarchy"} {
  lappend lines "$title (mW)"
  lappend lines ""
  lappend lines [format "  %-30s %7s %10s" prefix cells total]
  set rows {}
  dict for {key values} $prefixes {
    if {[lindex $key 0] eq $group} {
      lappend rows [list [lindex $key 1] [lindex $values 0] [total $values]]
    }
  }
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row prefix count watts
    lappend lines [format "  %-30s %7d %10s" $prefix $count [mw $watts]]
  }
  if {![llength $rows]} {
    lappend lines "  none"
  }
  lappend lines ""
}

# Clock trees by level
foreach clock $clocks {
  lassign [dict get $trees $clock] levels sinks
  lappend lines "Clock tree of $clock by level"
  lappend lines ""
  lappend lines [format "  %-9s %6s %9s %7s %8s %7s %7s %8s %7s %7s  %s" level cells "wire um" mW "slow ns" min max "fast ns" min max \
    "cells by size"]
  set level 0
  set totals {0 0.0 0.0}
  foreach entry $levels {
    lassign $entry cells nets
    set length [tcl::mathop::+ 0.0 {*}[lmap net $nets {dict get $wire_length [plain [$net getName]]}]]
    set power 0.0
    set sizes [dict create]
    foreach inst $cells {
      set power [expr {$power + [lindex [dict get $inst_power $inst] 3]}]
      dict incr sizes [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    }
    set timing {}
    foreach timing_corner {slow fast} {
      if {![dict exists $latency $timing_corner $clock $level]} {
        fail "no $timing_corner latency of $clock level $level"
      }
      lassign [dict get $latency $timing_corner $clock $level] count mean low high
      if {$count != [llength $cells]} {
        fail "$clock level $level holds $count cells at the $timing_corner corner and [llength $cells] at typical"
      }
      lappend timing $mean $low $high
    }
    if {$level == 0} {
      set text "port $clock"
    } else {
      set text [join [lmap {size count} [lsort -stride 2 -index 0 $sizes] {string cat "$size $count"}] ", "]
    }
    lappend lines [format "  %-9s %6d %9.1f %7s %8.3f %7.3f %7.3f %8.3f %7.3f %7.3f  %s" $level [llength $cells] $length \
      [mw $power] {*}$timing $text]
    set totals [list [expr {[lindex $totals 0] + [llength $cells]}] [expr {[lindex $totals 1] + $length}] \
      [expr {[lindex $totals 2] + $power}]]
    incr level
  }
  lappend lines [format "  %-9s %6d %9.1f %7s" total [lindex $totals 0] [lindex $totals 1] [mw [lindex $totals 2]]]
  foreach kind {registers macros} {
    if {![dict exists $latency slow $clock $kind]} {
      continue
    }
    set timing {}
    foreach timing_corner {slow fast} {
      lassign [dict get $latency $timing_corner $clock $kind] count mean low high
      lappend timing $mean $low $high
    }
    lappend lines [format "  %-9s %6s %9s %7s %8.3f %7.3f %7.3f %8.3f %7.3f %7.3f  %d clock pins" $kind "" "" "" {*}$timing $count]
  }
  set others [dict get $sinks others]
  if {[llength $others]} {
    lappend lines "  [llength $others] other loads: [lmap pin [lrange $others 0 4] {get_full_name [sta_pin $pin]}]"
  }
  lappend lines ""
}
lappend lines "  Wire is the $wire_kind of the nets that a level drives, level 0 being the port's net. The"
lappend lines "  power is that of the level's cells with their output nets at the typical corner. Latencies"
lappend lines "  are the latest rising arrivals at the cells' outputs, and in the last rows at the clock"
lappend lines "  pins, without derates."
lappend lines ""

# Tree cells by name
set families [dict create]
foreach family {clkbuf_* clock_delay_* band_root_* macro_clock_* clock_split_* clock_band_*} {
  dict set families $family [lmap clock $clocks {expr 0}]
}
dict for {inst clock} $tree_cells {
  set name [plain [$inst getName]]
  if {[kind_of $inst] eq "gate"} {
    set family "clock gates"
  } elseif {![regexp {^(clkbuf_|clock_delay_|band_root_|macro_clock_|clock_split_|clock_band_|delaybuf_)} $name -> family]} {
    regexp {^[^0-9]*} $name family
  }
  if {$family ne "clock gates"} {
    append family *
  }
  if {![dict exists $families $family]} {
    dict set families $family [lmap other $clocks {expr 0}]
  }
  set index [lsearch $clocks $clock]
  dict set families $family [lreplace [dict get $families $family] $index $index \
    [expr {[lindex [dict get $families $family] $index] + 1}]]
}
lappend lines "Clock tree cells by name"
lappend lines ""
lappend lines [format "  %-30s %7s %7s" name {*}$clocks]
dict for {family counts} $families {
  lappend lines [format "  %-30s %7d %7d" $family {*}$counts]
}
lappend lines ""

# ============================================================================
# Verdict
# ============================================================================

set problems {}
set grouped [tcl::mathop::+ {*}[lmap {key values} $groups {expr {$key eq "clocks" ? 0 : [lindex $values 0]}}]]
if {[llength $unassigned] || $grouped != $instance_count} {
  lappend problems "[llength $unassigned] of $instance_count instances in no group ([lrange $unassigned 0 9])"
}
if {abs($difference) > 0.001 * $cells_total} {
  lappend problems "groups add up to [mw $split_total] mW against [mw $cells_total] mW of cells"
}
if {[llength $problems]} {
  lappend lines "FAIL power_split: [join $problems {; }]"
} else {
  lappend lines "PASS power_split: $instance_count instances grouped, [mw $split_total] mW against [mw $cells_total] mW of cells"
}

set channel [open $::env(SPLIT_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $problems] > 0}]
