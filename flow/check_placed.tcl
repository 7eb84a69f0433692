# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ============================================================================

set build $::env(BUILD)
set mode  $::env(MODE)

read_db $::env(CHECK_DB)
source flow/corners.tcl

set block    [ord::get_db_block]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# ============================================================================
# Constraints of the mode
# ============================================================================

# A warning while the SDC is read names an object that matches nothing
tee -quiet -file $build/check_${mode}_sdc.txt [list read_sdc constraints/$mode.sdc]
set channel [open $build/check_${mode}_sdc.txt]
foreach line [split [read $channel] \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "constraints/$mode.sdc: $line"
  }
}
close $channel

# Unconstrained endpoints, one name a line. An endpoint fails only when no
# mode times it, which the Makefile decides from both lists.
tee -quiet -file $build/check_${mode}_setup.txt [list check_setup -verbose -unconstrained_endpoints]
set channel [open $build/check_${mode}_setup.txt]
set listing [split [read $channel] \n]
close $channel
set endpoints [open $build/check_${mode}_endpoints.txt w]
set inside 0
foreach line $listing {
  if {[string match {Warning: There * unconstrained endpoint*} $line]} {
    set inside 1
  } elseif {$inside && [string match {  *} $line]} {
    puts $endpoints [string trim $line]
  } else {
    set inside 0
  }
}
close $endpoints

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros, not 8"
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/check_${net}.txt} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open $build/check_${mode}.rpt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  error "[llength $failures] failures in $mode, such as: [lindex $failures 0]"
}
puts "check_placed: $mode clean"
