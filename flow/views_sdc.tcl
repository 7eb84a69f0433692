# ============================================================================
# views_sdc.tcl : stand-alone hand-off SDC of one mode and corner
# ============================================================================

source flow/views_load.tcl
set mode $::env(VIEW_MODE)

# ============================================================================
# Clock arrival at the reference registers
# ============================================================================

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
sta::worst_slack_cmd max

# at_mean_arrival names, for each clock, the register nearest the mean
# arrival. OpenSTA times a -max port delay from that register's late arrival
# and a -min delay from its early arrival, so both are kept.
set arrival [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {[dict exists $arrival $clock]} {
    error "$clock has two reference registers"
  }
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  dict set arrival $clock register $label
  foreach side {min max} {
    set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]]
    if {![llength $times]} {
      error "no $side arrival of $clock at $label"
    }
    dict set arrival $clock $side [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
  }
}

# ============================================================================
# Driver slews at the inputs
# ============================================================================

# write_timing_model would count each driving cell's delay into the block's
# arcs, where the chip's own timing counts it again. The model's constraints
# give the slew that the cell drives into the port instead.
proc port_slew {ports side} {
  set slews {}
  foreach port $ports {
    foreach edge {rise fall} {
      lappend slews [get_property $port slew_${side}_$edge]
    }
  }
  return [tcl::mathfunc::$side {*}$slews]
}

# ============================================================================
# Constraints as text
# ============================================================================

# The mode's SDC is run again in an interpreter of its own, where each
# constraint writes its own line with the reference registers resolved.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance group_path
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers}
set value_flags {-clock -reference_pin}

proc word_text {word} {
  if {[string index $word 0] eq "\["} {
    return $word
  }
  return [list $word]
}

proc emit {handoff {model ""}} {
  lappend ::handoff_lines $handoff
  lappend ::model_lines [expr {$model eq "" ? $handoff : $model}]
}

proc object_text {command args} {
  return "\[[join [concat $command [lmap word $args {list $word}]]]\]"
}

proc record_command {command args} {
  set text [join [concat $command [lmap word $args {word_text $word}]]]
  switch $command {
    set_input_delay - set_output_delay { port_delay $command $args }
    set_driving_cell {
      set ports [uplevel #0 [list subst [lindex $args end]]]
      set model [format "set_input_transition -max %.4f %s\nset_input_transition -min %.4f %s" \
        [port_slew $ports max] [lindex $args end] [port_slew $ports min] [lindex $args end]]
      emit $text $model
    }
    set_case_analysis {
      # The model times shift and the reset bypass with the functional paths, as the flow does
      emit $text "# Left free in the timing model: $text"
    }
    default { emit $text }
  }
}

# A delay against a reference register becomes a delay against the ideal
# clock edge, offset by that register's arrival.
proc port_delay {command words} {
  set reference ""
  set sides {}
  set kept {}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-reference_pin"} {
      set reference [lindex $words [incr i]]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word in $::value_flags} {
      lappend kept $word [lindex $words [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend kept $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set value $delay
    if {$reference ne ""} {
      regexp {^@(.*)$} $reference -> clock
      set offset [dict get $::arrival $clock $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
    }
    emit [join [concat $command [lmap word $kept {word_text $word}] -$side [format %.4f $value] [list $ports]]]
  }
}

proc reference_words {clock} {
  if {![dict exists $::arrival $clock]} {
    error "$clock has no reference register"
  }
  return [list -clock $clock -reference_pin @$clock]
}

proc arrival_table {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} {
    error "the SDC sources $path"
  }
  set table [list "# Clock arrival at the register nearest the mean, $::corner corner (ns)"]
  dict for {clock times} $::arrival {
    lappend table [format "#   %-8s early %7.4f  late %7.4f  %s" $clock \
      [dict get $times min] [dict get $times max] [dict get $times register]]
  }
  emit [join $table \n]
}

interp create constraints
foreach command $sdc_commands {
  constraints alias $command record_command $command
}
foreach command $object_commands {
  constraints alias $command object_text $command
}
constraints alias at_mean_arrival reference_words
constraints alias source arrival_table
constraints eval {set ::clock_tree_built 1}

# ============================================================================
# Hand-off SDC
# ============================================================================

# The banner of the mode's file is replaced, every other comment is kept
set source [open constraints/$mode.sdc]
set ::handoff_lines {}
set ::model_lines {}
set command ""
set banner 1
while {[gets $source line] >= 0} {
  if {$banner} {
    if {[string index $line 0] eq "#"} continue
    set banner 0
  }
  append command $line \n
  if {![info complete $command]} continue
  set text [string trimright $command \n]
  set command ""
  if {[string trim $text] eq "" || [string index [string trimleft $text] 0] eq "#"} {
    emit $text
  } else {
    constraints eval $text
  }
}
close $source

proc write_sdc_text {path title lines} {
  set rule "# [string repeat = 76]"
  set out [open $path w]
  puts $out "$rule\n# [file tail $path] : $title\n$rule\n"
  puts $out "# Generated by flow/views_sdc.tcl from constraints/$::mode.sdc and the final"
  puts $out "# database. Clock arrivals are those of the $::corner corner."
  puts $out [regsub -all {\n{3,}} [join $lines \n] \n\n]
  close $out
}

write_sdc_text $build/chert_roi_${mode}_$corner.sdc "$mode mode, $corner corner, stand-alone" $::handoff_lines
if {$mode eq "func"} {
  write_sdc_text $build/views_liberty_$corner.sdc "timing model constraints, $corner corner" $::model_lines
}
