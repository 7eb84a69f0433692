# ============================================================================
# eco_skew.tcl : clock balance on the routed extraction
# ============================================================================
#
# Sourced by eco.tcl with the routed database and each corner's extraction
# loaded. The clock tree stage balances the clk registers on placement
# estimates, and routed wires move whole subtrees by up to 0.2 ns against
# them. Here, from the clock port down, each clk subtree that has registers
# outside the window (the mean plus or minus skew_half), most of its
# registers on that side and room to move inside it, moves as a whole, and
# then each register outside the window alone:
#  - an early one gets delay buffers (sg13g2_buf_4, about skew_step each) at
#    the head of its net;
#  - a late one has its head pin hung on a net further up its branch that has
#    room for one more load: directly where the two lie within 150 um, or
#    (a subtree only) through an sg13g2_buf_8 of its own beside that net's
#    driver within 300 um. A net takes one new load at most, and none if a
#    clock gate drives it, since a gate drives weakly and a further load
#    slows its whole tree.
# A move is made only where the moved registers' own paths keep the setup
# target plus 0.02 ns and a hold slack of 0.05 ns plus half the shift. Every
# net above a macro's clock pin is left alone, so that the macros keep the
# early clocks that the tree stage gave them. All decisions are taken before
# the first edit, on the arrivals of the routed extraction.
#
# In:  skew_half (ns), skew_step (ns), ::setup_keep (ns)
# Out: skew_delay_count, skew_lift_count, skew_move_count, skew_blocked
#      (moves held back, with the reason)

proc skew_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc skew_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc skew_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc skew_sta_pin {pin} {
  return [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

proc skew_arrival {pin} {
  return [get_property [skew_sta_pin $pin] arrival_max_rise]
}

proc skew_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Input pin of a clock tree cell
proc skew_input {inst} {
  return [$inst findITerm [expr {[skew_is_gate $inst] ? "CLK" : "A"}]]
}

# Worst slack of a register's pins: setup (max) or hold (min), data inputs
# ("in") or outputs ("out"). Pins without a path count as unbounded.
proc skew_register_slack {inst kind side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$mterm getName]
    if {$name eq "CLK"} {
      continue
    }
    if {$side eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$side eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [skew_sta_pin $iterm] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_by_name {first second} {
  return [string compare [get_full_name $first] [get_full_name $second]]
}

# Registers of the clk clock, each with its clock pin's arrival, and every
# clock net above them with the register pins below it. Nets with a macro or
# a clock gate below them are marked fixed.
proc skew_survey {block} {
  upvar skew_latency latency skew_below below skew_fixed fixed skew_parent parent
  set latency [dict create]
  set below   [dict create]
  set fixed   [dict create]
  set parent  [dict create]
  # By name, so that the order does not follow memory addresses
  set cells [lsort -command skew_by_name [all_registers -clock clk -edge_triggered]]
  foreach cell $cells {
    if {![string match {*df*} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set pin  [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict set latency $pin [skew_arrival $pin]
    set net [$pin getNet]
    while {1} {
      dict lappend below $net $pin
      set driver [skew_driver $net]
      if {$driver eq ""} {
        break
      }
      set up [[skew_input [$driver getInst]] getNet]
      dict set parent $net $up
      set net $up
    }
  }
  dict for {net pins} $below {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || ([skew_is_gate $inst] && ![dict exists $below [[$inst findITerm GCLK] getNet]])} {
        dict set fixed $net 1
      }
    }
  }
  # Every net above a macro's clock pin, through buffers and gates, is fixed
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![string match {*CLK} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      while {1} {
        dict set fixed $net 1
        set driver [skew_driver $net]
        if {$driver eq ""} {
          break
        }
        set above [$driver getInst]
        if {![skew_is_buffer $above] && ![skew_is_gate $above]} {
          break
        }
        set net [[skew_input $above] getNet]
      }
    }
  }
  # A net with a fixed net below it is fixed too
  dict for {net flag} $fixed {
    set up $net
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      dict set fixed $up 1
    }
  }
}

# Depth of a net below the clock port
proc skew_depth {net} {
  upvar skew_parent parent
  set depth 0
  while {[dict exists $parent $net]} {
    set net [dict get $parent $net]
    incr depth
  }
  return $depth
}

# Nets further up a pin's branch that can take it: each as
# {net gain buffered}, the gain being the estimated arrival saved
proc skew_targets {pin added dbu single} {
  set now [skew_arrival $pin]
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set found {}
  set net [$pin getNet]
  while {1} {
    set driver [skew_driver $net]
    if {$driver eq "" || ![skew_is_buffer [$driver getInst]]} {
      break
    }
    set net   [[skew_input [$driver getInst]] getNet]
    set above [skew_driver $net]
    # A clock gate drives weakly, and a further load slows its whole tree
    if {$above eq "" || ![skew_is_buffer [$above getInst]]} {
      break
    }
    # One new load a net: each slows the net's other loads, which run E2c
    # found up to 0.07 ns late after three lifts onto one long net
    if {[llength [$net getITerms]] - 1 >= 8 || [dict exists $added $net]} {
      continue
    }
    lassign [[$above getInst] getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [skew_arrival $above]
    # Further away, the new buffer's net is too long for the estimate. A
    # single register gets no buffer of its own.
    if {$length <= 300 && $single == 0} {
      lappend found [list $net [expr {$now - $arrival - 0.12 - 0.00025 * $length}] 1]
    }
    if {$length <= 150} {
      lappend found [list $net [expr {$now - $arrival - 0.0004 * $length}] 0]
    }
  }
  return $found
}

proc skew_balance {block} {
  upvar #0 skew_half half skew_step step skew_delay_count delay_count skew_lift_count lift_count \
    skew_move_count move_count skew_blocked blocked ::setup_keep keep
  set dbu [$block getDbUnitsPerMicron]
  skew_survey $block
  set mean  [skew_mean [dict values $skew_latency]]
  set low   [expr {$mean - $half}]
  set high  [expr {$mean + $half}]
  puts [format "eco: clk registers %d, mean %.3f ns, spread %.3f to %.3f ns, window %.3f to %.3f ns" \
    [dict size $skew_latency] $mean [tcl::mathfunc::min {*}[dict values $skew_latency]] \
    [tcl::mathfunc::max {*}[dict values $skew_latency]] $low $high]

  # Subtrees from the top down, then single registers. The arrivals are
  # updated with each move decided, so that a subtree below a moved one is
  # judged where it will be.
  set latency $skew_latency
  set order {}
  dict for {net pins} $skew_below {
    if {![dict exists $skew_fixed $net] && [skew_driver $net] ne ""} {
      lappend order [list [skew_depth $net] net $net]
    }
  }
  set order [lsort -integer -index 0 $order]
  dict for {pin value} $skew_latency {
    lappend order [list 1000 pin $pin]
  }

  set delays {}
  set moves  {}
  set added  [dict create]
  foreach entry $order {
    lassign $entry depth what item
    set pins   [expr {$what eq "net" ? [dict get $skew_below $item] : [list $item]}]
    set values [lmap pin $pins {dict get $latency $pin}]
    set lo [tcl::mathfunc::min {*}$values]
    set hi [tcl::mathfunc::max {*}$values]
    set average [skew_mean $values]
    set name [expr {$what eq "net" ? [$item getName] : [[$item getInst] getName]}]
    if {$hi > $high && $lo - $low >= 0.05} {
      set kind late
      set allowed [expr {$lo - $low}]
      set target  [expr {min($allowed, max($hi - $high + 0.02, $average - $mean))}]
    } elseif {$lo < $low && $high - $hi >= 0.05} {
      set kind early
      set allowed [expr {$high - $hi}]
      set target  [expr {min($allowed, max($low - $lo + 0.02, $mean - $average))}]
    } else {
      continue
    }
    # A subtree moves only where most of it lies on the side it moves to
    if {$what eq "net" && (($kind eq "late" && $average < $mean + 0.05) || ($kind eq "early" && $average > $mean - 0.05))} {
      continue
    }
    set insts [lmap pin $pins {$pin getInst}]
    if {$kind eq "early"} {
      set count [expr {min(int($target / $step + 0.5), int($allowed / $step))}]
      set setup [tcl::mathfunc::min {*}[lmap inst $insts {skew_register_slack $inst setup out}]]
      set hold  [tcl::mathfunc::min {*}[lmap inst $insts {skew_register_slack $inst hold in}]]
      while {$count > 0 && ($setup < $keep + 0.02 + $count * $step || $hold < 0.05 + 0.5 * $count * $step)} {
        incr count -1
      }
      if {$count < 1} {
        lappend blocked [list $kind $name [format "setup %.3f hold %.3f room %.3f" $setup $hold $allowed]]
        continue
      }
      set shift [expr {$count * $step}]
      lappend delays [list $what $item $count]
      puts [format "eco: early %s %s, %d registers at %.3f ns (%.3f to %.3f), %d delay buffers" $what $name \
        [llength $pins] $average $lo $hi $count]
    } else {
      set pin [expr {$what eq "pin" ? $item : [skew_input [[skew_driver $item] getInst]]}]
      set best ""
      foreach candidate [skew_targets $pin $added $dbu [expr {$what eq "pin"}]] {
        lassign $candidate net gain buffered
        if {$gain < 0.05 || $gain > $allowed} {
          continue
        }
        set error [expr {abs($gain - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error {*}$candidate]
        }
      }
      if {$best eq ""} {
        lappend blocked [list $kind $name [format "no net above with room for %.3f to %.3f ns" $target $allowed]]
        continue
      }
      lassign $best error net gain buffered
      set setup [tcl::mathfunc::min {*}[lmap inst $insts {skew_register_slack $inst setup in}]]
      set hold  [tcl::mathfunc::min {*}[lmap inst $insts {skew_register_slack $inst hold out}]]
      if {$setup < $keep + 0.02 + $gain || $hold < 0.05 + 0.5 * $gain} {
        lappend blocked [list $kind $name [format "setup %.3f hold %.3f for %.3f ns" $setup $hold $gain]]
        continue
      }
      set shift [expr {-$gain}]
      lappend moves [list $pin $net $buffered]
      dict incr added $net
      puts [format "eco: late %s %s, %d registers at %.3f ns (%.3f to %.3f), %s %s for about %.3f ns" $what $name \
        [llength $pins] $average $lo $hi [expr {$buffered ? "buffered from" : "moved to"}] [$net getName] $gain]
    }
    foreach pin $pins {
      dict set latency $pin [expr {[dict get $latency $pin] + $shift}]
    }
  }
  set values [dict values $latency]
  puts [format "eco: clk registers expected at %.3f to %.3f ns after the moves" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

  # Edits
  foreach entry $delays {
    lassign $entry what item count
    for {set index 0} {$index < $count} {incr index} {
      if {$what eq "pin"} {
        set where [list -net [get_nets -of_objects [skew_sta_pin $item]] -load_pins [skew_sta_pin $item]]
        set inst  [$item getInst]
      } else {
        set driver [skew_driver $item]
        set where [list -net [get_nets -of_objects [skew_sta_pin $driver]]]
        set inst  [$driver getInst]
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 {*}$where \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_delay_$delay_count -net_name eco_clock_delay_net
      incr delay_count
    }
  }
  foreach entry $moves {
    lassign $entry pin net buffered
    if {!$buffered} {
      $pin disconnect
      $pin connect $net
      incr move_count
      continue
    }
    lassign [[[skew_driver $net] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_clock_lift_$lift_count]
    set output [odb::dbNet_create $block eco_clock_lift_net_$lift_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $pin disconnect
    $pin connect $output
    [$buffer findITerm X] connect $output
    incr lift_count
  }
  return [expr {[llength $delays] + [llength $moves]}]
}
