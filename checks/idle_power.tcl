# ============================================================================
# idle_power.tcl : idle against full-load standard-cell power
# ============================================================================

set database   $::env(POWER_ODB)
set parasitics $::env(POWER_SPEF)
set libraries  [split $::env(POWER_LIBERTY) "\n"]
set out        $::env(POWER_OUT)
set windows    $::env(POWER_WINDOWS)
set bench      $::env(POWER_BENCH)
set figures    [expr {[info exists ::env(POWER_FIGURES)] ? $::env(POWER_FIGURES) : ""}]
set scope      power_dump/bench/dut/netlist
set limit_pct  15.0

foreach path [concat $database $libraries constraints/func.sdc] {
  if {![file exists $path]} {
    puts "FAIL idle_power: missing $path"
    exit 1
  }
}

# ============================================================================
# Design at the typical corner
# ============================================================================

read_db $database
foreach path $libraries {
  read_liberty $path
}

# Corner from the standard-cell Liberty name, for example typ_1p20V_25C
if {![regexp {_(typ|slow|fast)_(\d+)p(\d+)V_(m?\d+)C\.lib$} [lindex $libraries 0] -> process volts hundredths temperature]} {
  puts "FAIL idle_power: no corner in the name of [lindex $libraries 0]"
  exit 1
}
set corner [format "%s_%sp%sV_%sC" $process $volts $hundredths $temperature]
set corner_text [format "%s (%s.%s V, %s C)" $corner $volts $hundredths [string map {m -} $temperature]]

read_sdc constraints/func.sdc

if {[file exists $parasitics]} {
  read_spef $parasitics
  set wires "parasitics from $parasitics"
} else {
  set wires "no parasitics, $parasitics missing"
}

set pin_count [llength [get_pins -hierarchical *]]

# ============================================================================
# Power of each window
# ============================================================================

# Groups of report_power: internal, switching, leakage and total in watts
set power [dict create]
foreach {name start end} $windows {
  read_vcd -scope $scope $out/$name.vcd

  set report $out/$name.power.rpt
  sta::redirect_file_begin $report
  report_power -digits 5
  report_activity_annotation
  sta::redirect_file_end

  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set power $name $group $total
    }
    if {[regexp {^vcd\s+(\d+)} $line -> annotated]} {
      dict set power $name annotated $annotated
    }
  }
  close $channel

  foreach group {Sequential Combinational Clock Macro Total annotated} {
    if {![dict exists $power $name $group]} {
      puts "FAIL idle_power: no $group line in $report"
      exit 1
    }
  }
  dict set power $name cells [expr {[dict get $power $name Sequential] + [dict get $power $name Combinational] + [dict get $power $name Clock]}]
  dict set power $name start $start
  dict set power $name end   $end
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "Power at the corner $corner_text, $wires"
puts [format "  %-8s %12s %12s %12s %12s %12s %10s %8s" window "from ns" "to ns" "cells mW" "macros mW" "total mW" "of load" "pins"]
set load_cells [dict get $power load cells]
foreach {name start end} $windows {
  set cells [dict get $power $name cells]
  puts [format "  %-8s %12d %12d %12.3f %12.3f %12.3f %9.1f%% %8s" $name $start $end \
    [expr {1000 * $cells}] [expr {1000 * [dict get $power $name Macro]}] [expr {1000 * [dict get $power $name Total]}] \
    [expr {100.0 * $cells / $load_cells}] "[dict get $power $name annotated]/$pin_count"]
}
puts ""
puts "  cells are the Sequential, Combinational and Clock groups of report_power, macros the Macro group"
puts "  bench run: $bench"

# ============================================================================
# Verdict
# ============================================================================

# Problems of the measurement itself
set unsound {}
foreach {name start end} $windows {
  set share [expr {100.0 * [dict get $power $name annotated] / $pin_count}]
  if {$share < 95.0} {
    lappend unsound [format "window %s gives activity to %.1f%% of the pins" $name $share]
  }
}
if {![string match "BENCH PASS*" $bench]} {
  lappend unsound "the workload run on the netlist did not pass ($bench)"
}
if {![file exists $parasitics]} {
  lappend unsound "no parasitics ($parasitics)"
}

set problems {}
foreach name {idle armed} {
  set ratio [expr {100.0 * [dict get $power $name cells] / $load_cells}]
  if {$ratio > $limit_pct} {
    lappend problems [format "%s idle at %.1f%% of full load (limit %.0f%%)" [dict get {idle unarmed armed armed} $name] $ratio $limit_pct]
  }
}
set problems [concat $problems $unsound]

# ============================================================================
# Figures for the integration notes
# ============================================================================

# Written only from a sound measurement, whatever the idle verdict. An old
# file is removed first, so that a failed run leaves no figures behind.
if {$figures ne ""} {
  file delete -force $figures
  if {[llength $unsound] > 0} {
    puts "no power figures written: [join $unsound {; }]"
  } else {
    set channel [open $figures w]
    puts $channel "Chert-ROI power figures"
    puts $channel ""
    puts $channel [format "%-12s %s" corner $corner_text]
    puts $channel [format "%-12s %s" netlist $::env(POWER_NETLIST)]
    puts $channel [format "%-12s %s" database $database]
    puts $channel [format "%-12s %s" parasitics $parasitics]
    puts $channel [format "%-12s %s, %s" activity $::env(POWER_RUN) $bench]
    puts $channel ""
    puts $channel [format "%-14s %10s %10s %10s %10s %10s %9s" state "from ns" "to ns" "cells mW" "macros mW" "total mW" "cells %"]
    foreach {name state} {load "full load" idle "idle unarmed" armed "idle armed"} {
      set cells [dict get $power $name cells]
      puts $channel [format "%-14s %10d %10d %10.3f %10.3f %10.3f %8.1f%%" $state \
        [dict get $power $name start] [dict get $power $name end] [expr {1000 * $cells}] \
        [expr {1000 * [dict get $power $name Macro]}] [expr {1000 * [dict get $power $name Total]}] \
        [expr {100.0 * $cells / $load_cells}]]
    }
    puts $channel ""
    puts $channel "cells: the Sequential, Combinational and Clock groups of report_power"
    puts $channel "macros: the Macro group, the eight SRAM macros"
    puts $channel "cells %: standard-cell power against the full-load standard-cell power"
    close $channel
    puts "power figures written to $figures"
  }
}

set idle_ratio  [expr {100.0 * [dict get $power idle cells] / $load_cells}]
set armed_ratio [expr {100.0 * [dict get $power armed cells] / $load_cells}]
if {[llength $problems] > 0} {
  puts "FAIL idle_power: [join $problems {; }]"
  exit 1
}
puts [format "PASS idle_power: idle %.1f%%, armed idle %.1f%% of full-load cell power (limit %.0f%%)" $idle_ratio $armed_ratio $limit_pct]
exit 0
