# ============================================================================
# cts.tcl : clock tree, early macro clocks and timing repair
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/3_3_dplace.odb
source flow/corners.tcl
source flow/constraints.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Tree plan of the outline: builder settings and the stages below that run
# (flow/outlines/*.tcl)
source $::env(OUTLINE_SETTINGS)
proc tree_stage {name} {
  return [expr {$name in $::tree_stages}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock tree queries
# ============================================================================

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Registers, macros and gates below a net
proc clock_loads {net} {
  set loads [dict create register {} macro {} gate {}]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      dict for {kind pins} [clock_loads [[$inst findITerm X] getNet]] {
        dict lappend loads $kind {*}$pins
      }
    } elseif {[is_gate $inst]} {
      dict lappend loads gate $pin
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend loads macro $pin
    } else {
      dict lappend loads register $pin
    }
  }
  return $loads
}

# Register-only branches below a net
proc register_branches {net} {
  set loads [clock_loads $net]
  if {![llength [dict get $loads macro]] && ![llength [dict get $loads gate]]} {
    return [list $net]
  }
  set branches {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [is_buffer $inst]} {
      lappend branches {*}[register_branches [[$inst findITerm X] getNet]]
    }
  }
  return $branches
}

# Clock port above a pin
proc clock_of {pin} {
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set pin  [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
  }
}

proc sta_pin {pin} {
  return [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# Late rising arrival at slow, ns
proc late_arrival {pin} {
  return [get_property [sta_pin $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Root clock gates
# ============================================================================

# The root gates are the gates on the clock port's net that clock other
# gates. The tree builder moves every clock gate to the middle of its own
# output net, wherever it stood, so the root gates are not placed by hand.
# Each one becomes the first sink of its branch, and the report gives its
# place and clock arrival.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set root_gates {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[is_gate $inst] && [llength [dict get [clock_loads [[$inst findITerm GCLK] getNet]] gate]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3} {
  error "expected three root clock gates, found [llength $root_gates]"
}

# ============================================================================
# Bands of the accumulator column
# ============================================================================

# The accumulator column splits the east end of the core into bands: the
# strips above and below the column and the channels between its pairs. A
# point west of the column belongs to no band and reaches all of them.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bank_boxes  [lsort -integer -decreasing -index 1 $bank_boxes]
set halo        [expr {20 * $dbu}]
set column_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set column_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]

# Bands from north to south, as y ranges where cells may stand
set core [$block getCoreArea]
set band_ranges {}
set upper [$core yMax]
foreach box $bank_boxes {
  lappend band_ranges [list [expr {[lindex $box 3] + $halo}] $upper]
  set upper [expr {[lindex $box 1] - $halo}]
}
lappend band_ranges [list [$core yMin] $upper]

# Band of a point, or -1 west of the column
proc band_of {x y} {
  upvar #0 column_west column_west bank_boxes bank_boxes
  if {$x < $column_west} {
    return -1
  }
  set band 0
  foreach box $bank_boxes {
    if {$y < ([lindex $box 1] + [lindex $box 3]) / 2} {
      incr band
    }
  }
  return $band
}

proc pin_band {pin} {
  if {[[[$pin getInst] getMaster] isBlock]} {
    return -1
  }
  lassign [$pin getAvgXY] found x y
  return [band_of $x $y]
}

# Two pins that no macro of the column separates
proc same_side {first second} {
  set a [pin_band $first]
  set b [pin_band $second]
  return [expr {$a == -1 || $b == -1 || $a == $b}]
}

# A point inside a band, near a wanted one, in um
proc into_band {x y band} {
  upvar #0 band_ranges band_ranges column_west column_west column_east column_east dbu dbu
  lassign [lindex $band_ranges $band] low high
  set margin [expr {5 * $dbu}]
  set y [expr {min(max($y, $low + $margin), $high - $margin)}]
  set x [expr {min(max($x, $column_west + $margin), $column_east - $margin)}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc mean_xy {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $pins])}] [expr {round($sy / [llength $pins])}]]
}

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 holds on the tree too. The dummy loads are left
# out, because the tree builder finds no physical cell for them (CTS-0118).
# Built from the clock ports, the builder balances each gated tree against
# the slowest with chains of delay buffers. Given every clock net to build
# on its own, it adds only the few that balance the sinks of each net.
# Strip roots
# A gate whose registers lie in the strips both above and below the column
# gets a buffer in each strip, and the builder works from those, so that
# neither half waits for a tree that spans the column.
set strip_nets {}
if {[tree_stage strip_split]} {
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set groups [dict create]
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$pin isOutputSignal]} {
        dict lappend groups [pin_band $pin] $pin
      }
    }
    set strips [lsearch -all -inline -exact [dict keys $groups] 0]
    lappend strips {*}[lsearch -all -inline -exact [dict keys $groups] [expr {[llength $bank_boxes]}]]
    if {[llength $strips] < 2} {
      continue
    }
    foreach band $strips {
      set pins [dict get $groups $band]
      lassign [mean_xy $pins] x y
      set name strip_root_[llength $strip_nets]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin [$inst findITerm GCLK]]] \
        -load_pins [lmap pin $pins {sta_pin $pin}] -location [into_band $x $y $band] \
        -buffer_name $name -net_name ${name}_net
      lappend strip_nets [[lindex $pins 0] getNet]
    }
  }
  detailed_placement
  puts "strip roots: [llength $strip_nets] buffers"
}

set builder_nets {}
if {$tree_clock_nets eq "all"} {
  set names [list clk reg_clk]
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      lappend names [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend names {*}[lmap net $strip_nets {$net getName}]
  set builder_nets [list -clk_nets [join $names " "]]
}
clock_tree_synthesis {*}$builder_nets \
  -buf_list                     sg13g2_buf_8 \
  -root_buf                     sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers     $tree_buffer_distance \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -balance_levels

set_propagated_clock [all_clocks]

# Nets of a clock tree
proc tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && ([is_buffer $inst] || [is_gate $inst])} {
      set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

# The builder can leave a root buffer with 16 loads. Its loads are split
# by position into groups of at most 8, each behind a buffer of its own.
set split_count 0
foreach clock {clk reg_clk} {
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads  [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set driver [driver_of $net]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [mean [lmap load $group {lindex $load 1}]]
      set y [mean [lmap load $group {lindex $load 2}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin $driver]] \
        -load_pins [lmap load $group {sta_pin [lindex $load 0]}] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_split_$split_count -net_name clock_split_net
      incr split_count
    }
  }
}
puts "fanout split: $split_count buffers"

detailed_placement

# ============================================================================
# Regional leaves
# ============================================================================

# A leaf net whose driver still stands in another band than its registers
# has the driver moved to them. Registers of a leaf that lie in a further
# band go to a sibling buffer in their band, on the driver's input net,
# where that net has room. Leaves that keep a crossing are listed.
set regional_moves    0
set regional_siblings 0
set regional_left     {}
if {[tree_stage regional]} {
  foreach clock {clk reg_clk} {
    foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || ![llength [dict get [clock_loads $net] register]]} {
        continue
      }
      set groups [dict create]
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
          dict lappend groups [pin_band $pin] $pin
        }
      }
      set bands [lsearch -all -inline -not [dict keys $groups] -1]
      set driver_band [pin_band $driver]
      if {![llength $bands] || ([llength $bands] == 1 && $driver_band in [list -1 [lindex $bands 0]])} {
        continue
      }
      set home [expr {$driver_band in $bands ? $driver_band : [lindex $bands 0]}]
      set parent [[[$driver getInst] findITerm A] getNet]
      set room [expr {8 - ([llength [$parent getITerms]] - 1)}]
      foreach band $bands {
        if {$band == $home} {
          continue
        }
        if {$room <= 0} {
          lappend regional_left [$net getName]
          continue
        }
        set pins [dict get $groups $band]
        lassign [into_band {*}[mean_xy $pins] $band] x y
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clock_band_$regional_siblings]
        set output [odb::dbNet_create $block clock_band_net_$regional_siblings]
        $output setSigType CLOCK
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output
        foreach pin $pins {
          $pin disconnect
          $pin connect $output
        }
        incr regional_siblings
        incr room -1
      }
      if {$driver_band != $home} {
        set pins [dict get $groups $home]
        lassign [into_band {*}[mean_xy $pins] $home] x y
        [$driver getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr regional_moves
      }
    }
  }
  puts "regional leaves: $regional_moves drivers moved, $regional_siblings sibling buffers, [llength $regional_left] leaves left crossing: $regional_left"
  detailed_placement
  estimate_parasitics -placement
}

# Nets below a net through buffers only
proc branch_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
      lappend nets {*}[branch_nets [[[$pin getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# The builder's clusters can take in a register up to 1 mm from its leaf
# buffer, whose slew then breaks 150 ps. Such a register moves to the
# nearest leaf of the same gated tree that has room for it.
if {[tree_stage far_registers]} {
  set moved 0
  foreach clock {clk reg_clk} {
    set heads [list [[$block findBTerm $clock] getNet]]
    foreach inst [$block getInsts] {
      if {[is_gate $inst] && [clock_of [$inst findITerm CLK]] eq $clock} {
        lappend heads [[$inst findITerm GCLK] getNet]
      }
    }
    foreach head $heads {
      set leaves {}
      foreach net [branch_nets $head] {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [dict get [clock_loads $net] register]]} {
          lappend leaves $net
        }
      }
      set room [dict create]
      foreach leaf $leaves {
        dict set room $leaf [expr {9 - [llength [$leaf getITerms]]}]
      }
      foreach leaf $leaves {
        set driver [[driver_of $leaf] getInst]
        foreach pin [$leaf getITerms] {
          set inst [$pin getInst]
          if {[$pin isOutputSignal] || [is_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} {
            continue
          }
          set far [distance $inst $driver]
          if {$far <= 120} {
            continue
          }
          set best ""
          foreach other $leaves {
            if {$other eq $leaf || [dict get $room $other] <= 0 || ![same_side $pin [driver_of $other]]} {
              continue
            }
            set near [distance $inst [[driver_of $other] getInst]]
            if {$near < $far / 2 && ($best eq "" || $near < [lindex $best 0])} {
              set best [list $near $other]
            }
          }
          if {$best ne ""} {
            $pin disconnect
            $pin connect [lindex $best 1]
            dict incr room [lindex $best 1] -1
            dict incr room $leaf
            incr moved
          }
        }
      }
    }
  }
  puts "far registers moved to nearer leaves: $moved"
  estimate_parasitics -placement
}


# ============================================================================
# Leaf buffers
# ============================================================================

# A leaf drives at most eight registers within 60 um. A quarter of the
# builder's drive keeps their clock pins' slew inside the limit, at much
# less power.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_count  0
if {[tree_stage leaf_resize]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set leaf 1
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
      set load [$pin getInst]
      if {![$pin isOutputSignal] && ([is_buffer $load] || [is_gate $load] || [[$load getMaster] isBlock])} {
        set leaf 0
      }
    }
    if {$leaf} {
      $inst swapMaster $leaf_master
      incr leaf_count
    }
  }
  puts "leaf buffers resized: $leaf_count"
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Gate outputs
# ============================================================================

# A clock gate has the drive of a small cell, and the builder can leave it
# driving branches hundreds of um apart. Such a gate gets a buffer beside it.
set gate_buffers 0
if {[tree_stage gate_outputs]} {
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$span > 150} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin [$inst findITerm GCLK]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_drive_$gate_buffers -net_name clock_gate_drive_net
      incr gate_buffers
    }
  }
  puts "gate output buffers: $gate_buffers"
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Late gated trees
# ============================================================================

# A gated tree whose registers are late as a whole is clocked from higher up
# its parent tree: its gate gets a buffer of its own, beside the driver of
# the net whose arrival best takes out the excess.
set lift_count 0
set lifts {}
if {[tree_stage lifts]} {
  foreach clock {clk reg_clk} {
    set all {}
    set heads [list [[$block findBTerm $clock] getNet]]
    set gates {}
    foreach inst [$block getInsts] {
      if {[is_gate $inst] && [clock_of [$inst findITerm CLK]] eq $clock} {
        lappend gates $inst
      }
    }
    foreach pin [dict get [clock_loads [lindex $heads 0]] register] {
      lappend all [late_arrival $pin]
    }
    foreach gate $gates {
      foreach pin [dict get [clock_loads [[$gate findITerm GCLK] getNet]] register] {
        lappend all [late_arrival $pin]
      }
    }
    set clock_mean [mean $all]
    set added [dict create]
    foreach gate $gates {
      set regs [dict get [clock_loads [[$gate findITerm GCLK] getNet]] register]
      if {![llength $regs]} { continue }
      set excess [expr {[mean [lmap pin $regs {late_arrival $pin}]] - $clock_mean}]
      if {$excess < 0.1} { continue }
      set pin [$gate findITerm CLK]
      set now [late_arrival $pin]
      lassign [$gate getLocation] pin_x pin_y
      set best ""
      set net [$pin getNet]
      while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { break }
        set net   [[[$driver getInst] findITerm A] getNet]
        set above [driver_of $net]
        if {$above eq ""} { break }
        set loads [expr {[llength [$net getITerms]] - 1 + ([dict exists $added $net] ? [dict get $added $net] : 0)}]
        # A clock gate drives weakly, and a further load slows its whole tree
        if {$loads >= 8 || ![is_buffer [$above getInst]]} { continue }
        lassign [[$above getInst] getLocation] x y
        set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set gain  [expr {$now - [late_arrival $above] - 0.12 - 0.00025 * $length}]
        set error [expr {abs($gain - $excess)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $net $gain]
        }
      }
      puts [format "late gated tree %s: %.3f ns late, best [lrange $best 0 0] gain [lindex $best 2]" [$gate getName] $excess]
      if {$best ne "" && [lindex $best 2] > 0.05} {
        lappend lifts [list $pin [lindex $best 1]]
        dict incr added [lindex $best 1]
      }
    }
  }
  foreach entry $lifts {
    lassign $entry pin net
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_lift_$lift_count]
    set output [odb::dbNet_create $block clock_lift_net_$lift_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $pin disconnect
    $pin connect $output
    incr lift_count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "late gated trees lifted: $lift_count"
}

# ============================================================================
# Balance of the gated trees
# ============================================================================

# The tree builder leaves the gated trees up to 0.7 ns apart at the slow
# corner, with the pixel path early and the accumulate path late. Buffers
# at the head of a tree delay all of it, first at the root gates and then
# at each branch that reaches registers alone.
set delay_cell  sg13g2_buf_4
set delay_step  0.135
set delay_count 0

# Mean register latency below a net
proc register_mean {net} {
  set arrivals {}
  set loads [clock_loads $net]
  foreach pin [dict get $loads register] {
    lappend arrivals [late_arrival $pin]
  }
  foreach pin [dict get $loads gate] {
    set below [register_mean [[[$pin getInst] findITerm GCLK] getNet]]
    if {$below ne ""} {
      lappend arrivals $below
    }
  }
  return [expr {[llength $arrivals] ? [mean $arrivals] : ""}]
}

# Delay buffers at net heads
proc delay_nets {nets target} {
  upvar delay_cell delay_cell delay_step delay_step delay_count delay_count dbu dbu
  set changed 0
  foreach net $nets {
    set latency [register_mean $net]
    if {$latency eq ""} {
      continue
    }
    set count [expr {int(($target - $latency) / $delay_step)}]
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [sta_pin $driver]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_$delay_count -net_name clock_delay_net
      incr delay_count
      incr changed
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $changed
}

if {[tree_stage balance]} {
  # Root gates against the latest of them
  set root_nets [lmap gate $root_gates {[$gate findITerm GCLK] getNet}]
  set target [tcl::mathfunc::max {*}[lmap net $root_nets {register_mean $net}]]
  puts "root gates: [delay_nets $root_nets $target] delay buffers"

  # Branches against the 90th percentile
  foreach clock {clk reg_clk} {
    set heads [list [[$block findBTerm $clock] getNet]]
    foreach inst [$block getInsts] {
      if {[is_gate $inst] && [clock_of [$inst findITerm CLK]] eq $clock} {
        lappend heads [[$inst findITerm GCLK] getNet]
      }
    }
    set branches {}
    set arrivals {}
    foreach head $heads {
      foreach branch [register_branches $head] {
        lappend branches $branch
        foreach pin [dict get [clock_loads $branch] register] {
          lappend arrivals [late_arrival $pin]
        }
      }
    }
    set arrivals [lsort -real $arrivals]
    set target   [lindex $arrivals [expr {int(0.5 * [llength $arrivals])}]]
    for {set round 0} {$round < 3} {incr round} {
      set added [delay_nets $branches $target]
      puts "$clock round $round: $added delay buffers towards [format %.3f $target] ns"
      if {!$added} {
        break
      }
    }
  }
}

# ============================================================================
# Subtrees far from the mean
# ============================================================================

# A subtree whose registers all sit more than 0.2 ns from the mean of their
# clock is moved as a whole. An early one gets delay buffers at its head. A
# late one has its head hung on a net further up the same branch, the one
# whose arrival best takes out the excess, where that net's driver has room
# for one more load. A single register counts as a subtree of its own.
proc register_latencies {net} {
  upvar #0 latency latency
  set values {}
  foreach pin [dict get [clock_loads $net] register] {
    lappend values [dict get $latency $pin]
  }
  return $values
}

proc outliers {net clock_mean} {
  upvar #0 latency latency
  set values [register_latencies $net]
  if {[llength $values] && [tcl::mathfunc::min {*}$values] > $clock_mean + 0.15} {
    return [list [list late net $net [expr {[mean $values] - $clock_mean}]]]
  }
  if {[llength $values] && [tcl::mathfunc::max {*}$values] < $clock_mean - 0.15} {
    return [list [list early net $net [expr {$clock_mean - [mean $values]}]]]
  }
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[outliers [[$inst findITerm X] getNet] $clock_mean]
    } elseif {[dict exists $latency $pin]} {
      set value [dict get $latency $pin]
      if {$value > $clock_mean + 0.15} {
        lappend found [list late pin $pin [expr {$value - $clock_mean}]]
      } elseif {$value < $clock_mean - 0.15} {
        lappend found [list early pin $pin [expr {$clock_mean - $value}]]
      }
    }
  }
  return $found
}

if {[tree_stage outliers]} {
  for {set round 0} {$round < 6} {incr round} {
    set final  [expr {$round == 5}]
    set delays {}
    set moves  {}
    set lifted {}
    foreach clock {clk reg_clk} {
      set heads [list [[$block findBTerm $clock] getNet]]
      foreach inst [$block getInsts] {
        if {[is_gate $inst] && [clock_of [$inst findITerm CLK]] eq $clock} {
          lappend heads [[$inst findITerm GCLK] getNet]
        }
      }
      set latency [dict create]
      set branches {}
      foreach head $heads {
        foreach branch [register_branches $head] {
          lappend branches $branch
          foreach pin [dict get [clock_loads $branch] register] {
            dict set latency $pin [late_arrival $pin]
          }
        }
      }

      # Registers on nets that also clock gates or macros belong to no
      # branch, and are judged one by one
      set mixed_pins {}
      foreach head $heads {
        foreach net [branch_nets $head] {
          if {$net in $branches} {
            continue
          }
          foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isOutputSignal] && ![is_buffer $inst] && ![is_gate $inst] && ![[$inst getMaster] isBlock]} {
              lappend mixed_pins $pin
              dict set latency $pin [late_arrival $pin]
            }
          }
        }
      }
      set clock_mean [mean [dict values $latency]]
      # A gated tree that is late or early as a whole moves at its gate
      set entries {}
      set whole {}
      foreach head [lrange $heads 1 end] {
        set values {}
        foreach branch [register_branches $head] {
          lappend values {*}[register_latencies $branch]
        }
        if {![llength $values]} {
          continue
        }
        if {[tcl::mathfunc::min {*}$values] > $clock_mean + 0.15} {
          lappend entries [list late net $head [expr {[mean $values] - $clock_mean}]]
          lappend whole {*}[register_branches $head]
        } elseif {[tcl::mathfunc::max {*}$values] < $clock_mean - 0.15} {
          lappend entries [list early net $head [expr {$clock_mean - [mean $values]}]]
          lappend whole {*}[register_branches $head]
        }
      }
      foreach branch $branches {
        if {$branch ni $whole} {
          lappend entries {*}[outliers $branch $clock_mean]
        }
      }
      foreach pin $mixed_pins {
        set value [dict get $latency $pin]
        if {$value > $clock_mean + 0.15} {
          lappend entries [list late pin $pin [expr {$value - $clock_mean}]]
        } elseif {$value < $clock_mean - 0.15} {
          lappend entries [list early pin $pin [expr {$clock_mean - $value}]]
        }
      }

      # Timing may not be asked between odb edits, so every decision is
      # taken before the first edit.
      set added [dict create]
      foreach entry $entries {
        lassign $entry kind what item excess
        if {$kind eq "early"} {
          lappend delays [list $what $item [expr {int($excess / $delay_step + 0.5)}]]
          continue
        }
        # Pin to move
        if {$what eq "pin"} {
          set pin $item
        } else {
          set head [[driver_of $item] getInst]
          set pin  [$head findITerm [expr {[is_gate $head] ? "CLK" : "A"}]]
        }
        set now [late_arrival $pin]
        lassign [[$pin getInst] getLocation] pin_x pin_y
        set best ""
        set buffered ""
        set net [$pin getNet]
        while {1} {
          set driver [driver_of $net]
          if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
          }
          set net   [[[$driver getInst] findITerm A] getNet]
          set above [driver_of $net]
          set loads [expr {[llength [$net getITerms]] - 1 + ([dict exists $added $net] ? [dict get $added $net] : 0)}]
          if {$above eq "" || ![is_buffer [$above getInst]] || $loads >= 8 || ![same_side $pin $above]} {
            continue
          }
          lassign [[$above getInst] getLocation] x y
          set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
          set gain   [expr {$now - [late_arrival $above] - 0.12 - 0.00025 * $length}]
          set error  [expr {abs($gain - $excess)}]
          if {$gain > 0.05 && ($buffered eq "" || $error < [lindex $buffered 0])} {
            set buffered [list $error $net]
          }
          if {$length > 150} {
            continue
          }
          set gain   [expr {$now - [late_arrival $above] - 0.00025 * $length}]
          set error  [expr {abs($gain - $excess)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net]
          }
        }
        if {$final} {
          if {$buffered ne ""} {
            lappend lifted [list $pin [lindex $buffered 1]]
            dict incr added [lindex $buffered 1]
          }
        } elseif {$best ne ""} {
          lappend moves [list $pin [lindex $best 1]]
          dict incr added [lindex $best 1]
        }
      }
    }
    if {$final} {
      set delays {}
    } elseif {![llength $delays] && ![llength $moves]} {
      set round 4
      continue
    }

    foreach entry $delays {
      lassign $entry what item count
      if {$what eq "pin"} {
        set where [list -net [get_nets -of_objects [sta_pin $item]] -load_pins [sta_pin $item]]
        set inst  [$item getInst]
      } else {
        set where [list -net [get_nets -of_objects [sta_pin [driver_of $item]]]]
        set inst  [[driver_of $item] getInst]
      }
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        if {$what eq "pin"} {
          set where [list -net [get_nets -of_objects [sta_pin $item]] -load_pins [sta_pin $item]]
        }
        insert_buffer -buffer_cell $delay_cell {*}$where \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_delay_$delay_count -net_name clock_delay_net
        incr delay_count
      }
    }
    foreach entry $moves {
      lassign $entry pin net
      $pin disconnect
      $pin connect $net
    }
    foreach entry $lifted {
      lassign $entry pin net
      lassign [[[driver_of $net] getInst] getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_lift_$lift_count]
      set output [odb::dbNet_create $block clock_lift_net_$lift_count]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      $pin disconnect
      $pin connect $output
      [$buffer findITerm X] connect $output
      incr lift_count
    }
    puts "outliers round $round: [llength $delays] delayed, [llength $moves] moved up, [llength $lifted] lifted by a buffer"
    detailed_placement
    estimate_parasitics -placement
  }
}

# ============================================================================
# Early macro clocks
# ============================================================================

# Every macro is clocked about 0.35 ns ahead of the registers, for the hold
# of its inputs and for both read paths. Each macro gets a buffer of its
# own, hung on the highest net of its branch that is still late enough, and
# placed beside that net's driver so that the branch keeps its load. Routing
# adds about 0.1 ns to the lead (run RL1: 0.42 ns at global route, 0.51 ns
# signed off), and the specification allows 0.5 ns.
set flop_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && ![is_gate $inst] && [string match {*df*} [[$inst getMaster] getName]]
      && [clock_of $pin] eq "clk"} {
    lappend flop_pins $pin
  }
}
set macro_count 0
if {[tree_stage macro_clocks]} {
  set flop_mean [mean [lmap pin $flop_pins {late_arrival $pin}]]
  set macro_target [expr {$flop_mean - 0.35}]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {A_CLK B_CLK} && [$pin getNet] ne "NULL"} {
        lappend pins $pin
      }
    }

    # Nets above the macro
    set ancestors {}
    set net [[lindex $pins 0] getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend ancestors $net
    }

    # Highest net late enough
    set box     [[lindex $pins 0] getBBox]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chosen ""
    foreach net $ancestors {
      set driver [driver_of $net]
      lassign [[$driver getInst] getLocation] x y
      set length   [expr {(abs($x - $macro_x) + abs($y - $macro_y)) / double($dbu)}]
      set estimate [expr {[late_arrival $driver] + 0.12 + 0.00025 * $length}]
      if {$estimate < $macro_target} {
        break
      }
      set chosen $net
    }
    if {$chosen eq ""} {
      continue
    }

    set driver [driver_of $chosen]
    lassign [[$driver getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clock_$macro_count]
    set output [odb::dbNet_create $block macro_clock_net_$macro_count]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    puts "macro [$inst getName]: [llength $ancestors] nets above, hung on [$chosen getName]"
    incr macro_count
  }
}

# Buffers left without loads once their registers and macros were hung
# elsewhere, and then the buffers that fed only those
set unloaded {}
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_buffer $inst]} {
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend found $inst
      }
    }
  }
  if {![llength $found]} {
    break
  }
  foreach inst $found {
    set net [[$inst findITerm X] getNet]
    lappend unloaded [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "buffers without loads removed: [llength $unloaded]"

# Late macro clocks
# A macro clocked more than 0.40 ns before the register mean gets delay
# buffers ahead of its clock pins, one for each 0.135 ns of the excess.
set macro_delay_count 0
if {[tree_stage macro_delay]} {
  estimate_parasitics -placement
  set flop_mean [mean [lmap pin $flop_pins {late_arrival $pin}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {A_CLK B_CLK} && [$pin getNet] ne "NULL"} {
        lappend pins $pin
      }
    }
    # The two clock pins of a macro can hang on different nets
    set groups [dict create]
    foreach pin $pins {
      dict lappend groups [[$pin getNet] getName] $pin
    }
    dict for {name group} $groups {
      set lead [expr {$flop_mean - [tcl::mathfunc::min {*}[lmap pin $group {late_arrival $pin}]]}]
      set count [expr {int(round(($lead - 0.40) / 0.135))}]
      lassign [mean_xy $group] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [sta_pin [lindex $group 0]]] \
          -load_pins [lmap pin $group {sta_pin $pin}] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name macro_delay_$macro_delay_count -net_name macro_delay_net
        incr macro_delay_count
      }
    }
  }
  detailed_placement
  puts "late macro clocks: $macro_delay_count delay buffers"
}

# ============================================================================
# Common trunk
# ============================================================================

# The chip is balanced to release 1.0's insertion delay, and this tree is
# shallower. The difference goes back as buffers at the head of clk, which
# delay every sink alike. The target is release 1.0's mean register latency
# at this stage (run RL1, placement parasitics, slow corner, latest arrival).
# The outline's tree plan gives it (flow/outlines/*.tcl); the compact
# derivative has its own insertion delay and no trunk.
set trunk_target $tree_trunk_target
set trunk_count  0
set clock_net    [[$block findBTerm clk] getNet]
set first_load   [lindex [lmap pin [$clock_net getITerms] {expr {[$pin isOutputSignal] ? [continue] : [$pin getInst]}}] 0]
lassign [$first_load getLocation] trunk_x trunk_y
estimate_parasitics -placement
set trunk_mean [mean [lmap pin $flop_pins {late_arrival $pin}]]
set trunk_step 0.1
while {$trunk_target ne "none" && $trunk_target - $trunk_mean > $trunk_step / 2 && $trunk_count < 12} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets clk] \
    -location [list [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]] \
    -buffer_name clock_trunk_$trunk_count -net_name clock_trunk_net
  incr trunk_count
  estimate_parasitics -placement
  set latest [mean [lmap pin $flop_pins {late_arrival $pin}]]
  set trunk_step [expr {$latest - $trunk_mean}]
  set trunk_mean $latest
}
puts [format "common trunk: %d buffers, register mean %.3f ns against %s ns" $trunk_count $trunk_mean $trunk_target]

# Repeaters on long macro branches
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# The port budgets follow the tree, so the constraints are read again now
# that it is built.
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

# Repair at both corners. Liberty allows 2.5 ns of slew, which let weak
# gates drive 1.4 mm read-back wires that missed setup by 1 ns once
# extracted, so the repair works to 0.75 ns in the flow alone.
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold  -hold_margin  0.05 -setup_margin $::setup_keep

# Legal placement
detailed_placement

# ============================================================================
# Mirroring
# ============================================================================

# optimize_mirroring visits nets of equal length in the order of their
# addresses in memory, and keeps a flip that leaves the length unchanged, so
# the stacked delay buffers of the tree were flipped differently from run to
# run. The same pass is made here on nets sorted by length and then by name.
# Supply nets and nets of over 100 pins are left out, as in the tool.
proc box_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

set mirror_nets {}
set net_lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
    continue
  }
  dict set mirror_nets $net 1
  lappend net_lengths [list [box_length $net] [$net getName] $net]
}
set net_lengths [lsort -integer -decreasing -index 0 [lsort -index 1 $net_lengths]]

# Cells with a pin on the edge of a net box, longest nets first
set candidates {}
foreach entry $net_lengths {
  set net [lindex $entry 2]
  set box [$net getTermBBox]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[dict exists $candidates $inst] || ![$inst isCore] || [$inst isFixed]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
      dict set candidates $inst 1
    }
  }
}

# Box length over the pins of a cell
proc pin_length {inst} {
  upvar #0 mirror_nets mirror_nets
  set length 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [dict exists $mirror_nets $net]} {
      incr length [box_length $net]
    }
  }
  return $length
}

# A flip is kept unless it lengthens the nets
set flip     {R0 MY MY R0 MX R180 R180 MX}
set mirrored 0
foreach inst [dict keys $candidates] {
  set length [pin_length $inst]
  set orient [$inst getOrient]
  $inst setLocationOrient [dict get $flip $orient]
  if {[pin_length $inst] > $length} {
    $inst setLocationOrient $orient
  } else {
    incr mirrored
  }
}
set before [tcl::mathop::+ {*}[lmap entry $net_lengths {lindex $entry 0}]]
set after  [tcl::mathop::+ {*}[lmap entry $net_lengths {box_length [lindex $entry 2]}]]
puts [format "mirrored %d cells, net boxes %.1f um before and %.1f um after" $mirrored \
  [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]

check_placement -verbose -report_file_name $build/4_cts_legality.rpt
global_connect

write_db $build/4_cts.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement

# Mid arrival at one corner, ns
proc corner_arrival {pin corner} {
  set vertex [lindex [[sta_pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
}

sta::worst_slack_cmd max

# Slack per corner
set report [open $build/4_cts.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# Latency and skew
puts $report ""
puts $report "latency (ns)   registers:   mean     min     max    skew   macros:   min     max   early by"
set flop_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && ![is_gate $inst] && [string match {*df*} [[$inst getMaster] getName]]} {
    lappend flop_pins $pin
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {A_CLK B_CLK} && [$pin getNet] ne "NULL"} {
        lappend macro_pins $pin
      }
    }
  }
}
foreach clock {clk reg_clk} {
  set flops [lmap pin $flop_pins {expr {[clock_of $pin] eq $clock ? $pin : [continue]}}]
  foreach corner {slow fast} {
    set times [lmap pin $flops {corner_arrival $pin $corner}]
    set lowest  [tcl::mathfunc::min {*}$times]
    set highest [tcl::mathfunc::max {*}$times]
    set line [format "%-7s %-5s %16.3f %7.3f %7.3f %7.3f" $clock $corner [mean $times] $lowest $highest [expr {$highest - $lowest}]]
    if {$clock eq "clk"} {
      set macro_times [lmap pin $macro_pins {corner_arrival $pin $corner}]
      set lowest  [tcl::mathfunc::min {*}$macro_times]
      set highest [tcl::mathfunc::max {*}$macro_times]
      append line [format " %15.3f %7.3f   %.3f to %.3f" $lowest $highest [expr {[mean $times] - $highest}] [expr {[mean $times] - $lowest}]]
    }
    puts $report $line
  }
}

puts $report ""
puts $report "macro clock pins at the slow corner (ns)"
foreach pin $macro_pins {
  puts $report [format "  %-55s %7.3f" [[$pin getInst] getName]/[[$pin getMTerm] getName] [corner_arrival $pin slow]]
}
puts $report ""
set slews [lmap pin [concat $flop_pins $macro_pins] {get_property [sta_pin $pin] slew_max}]
puts $report [format "worst clock pin slew at the slow corner: %.3f ns" [tcl::mathfunc::max {*}$slews]]
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  puts $report [format "root gate %-24s at %8.2f %8.2f um, clock at %.3f ns slow" [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [corner_arrival [$gate findITerm CLK] slow]]
}
puts $report "fanout splits: $split_count, delay buffers: $delay_count, macro clock buffers: $macro_count"
puts $report "leaf buffers resized: $leaf_count, gate output buffers: $gate_buffers, late gated trees lifted: $lift_count, common trunk buffers: $trunk_count"
puts $report "leaf drivers moved into their band: $regional_moves, band siblings: $regional_siblings, leaves left crossing: [llength $regional_left], buffers without loads removed: [llength $unloaded]"
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_cts.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build/4_cts.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/4_cts.rpt
report_design_area >> $build/4_cts.rpt
