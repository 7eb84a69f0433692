# ============================================================================
# scan_stitch.tcl : eight scan chains, ordered by placed location
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/3_1_gplace.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by clock domain
# ============================================================================

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {pin} {
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    if {$pin eq "NULL"} {
      return ""
    }
  }
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ============================================================================
# Chain order
# ============================================================================

# A group of flops in an even number of columns, down one and up the next,
# so that a chain starts and ends on the same side
proc snake {flops columns} {
  set by_x  [lsort -real -index 1 $flops]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -real -index 2 $part]
    }
  }
  return $order
}

# Seven chains on clk in strips of equal count from west to east, one chain
# on reg_clk
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set chains     {}
set count      [llength $core_flops]
for {set index 0} {$index < 7} {incr index} {
  set first [expr {$index * $count / 7}]
  set last  [expr {($index + 1) * $count / 7 - 1}]
  lappend chains [snake [lrange $core_flops $first $last] 6]
}
lappend chains [snake [dict get $domains reg_clk] 2]

# No chain ends on a synchroniser's first stage, whose output must reach
# nothing but its second stage. Such a flop trades places with the one
# before it.
set ordered {}
foreach chain $chains {
  if {[string match {*first_stage*} [lindex $chain end 0]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend ordered $chain
}

# ============================================================================
# Stitching
# ============================================================================

# Ports by their plain names, since the database escapes bus brackets
set ports [dict create]
foreach port [$block getBTerms] {
  dict set ports [string map {\\ ""} [$port getName]] $port
}

set report [open $build/3_2_stitch.rpt w]
set chain_index 0
foreach chain $ordered {
  set previous [[dict get $ports "scan_in\[$chain_index\]"] getNet]
  set length   0.0
  lassign [lindex $chain 0] name last_x last_y
  foreach flop $chain {
    lassign $flop name x y
    set inst   [$block findInst $name]
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$inst findITerm SCD] connect $previous
    set previous [$output getNet]
    set length   [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x   $x
    set last_y   $y
  }

  # Each scan output is tied low in the RTL. The port joins the net of the
  # chain's last flop, and a tie left without loads goes.
  set port    [dict get $ports "scan_out\[$chain_index\]"]
  set tie_net [$port getNet]
  $port connect $previous
  set loads 0
  foreach pin [$tie_net getITerms] {
    if {![$pin isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach pin [$tie_net getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "chain %d  %-8s %5d flops  %8.0f um  last %s" $chain_index \
    [expr {$chain_index < 7 ? "clk" : "reg_clk"}] [llength $chain] $length [lindex $chain end 0]]
  incr chain_index
}
close $report

write_db $build/3_2_stitch.odb
