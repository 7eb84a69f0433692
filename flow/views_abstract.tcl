# ============================================================================
# views_abstract.tcl : LEF abstract and power-connected netlist
# ============================================================================

set build $::env(BUILD)

read_db $build/6_final.odb
set block [ord::get_db_block]

# ============================================================================
# Power-connected netlist
# ============================================================================

# Fill cells hold no device, so they are left out as in the final netlist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/chert_roi_power.v

# ============================================================================
# Supply shapes on TopMetal1
# ============================================================================

set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        error "[$bterm getName] has a pin shape on [[$box getTechLayer] getName]"
      }
      lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_supply_pin {xl yl xh yh} {
  foreach pin $::supply_boxes {
    lassign $pin pxl pyl pxh pyh
    if {$xl >= $pxl && $yl >= $pyl && $xh <= $pxh && $yh <= $pyh} {
      return 1
    }
  }
  return 0
}

# write_abstract_lef covers TopMetal1 with one obstruction over all the
# straps, which hides the supply pins from the chip's router. The obstruction
# is dropped once every TopMetal1 shape is shown to lie inside a supply pin.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        lassign [$box getViaXY] x y
        foreach shape $shapes {
          if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
          set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          if {![inside_supply_pin {*}$corners]} {
            error "TopMetal1 via shape of [$net getName] at $corners lies outside the supply pins"
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        if {![inside_supply_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          error "TopMetal1 shape of [$net getName] lies outside the supply pins"
        }
      }
    }
  }
}

set topmetal1 [[[$block getTech] findLayer TopMetal1] getRoutingLevel]
if {[$block getMaxRoutingLayer] >= $topmetal1} {
  error "signals may route on TopMetal1"
}

# ============================================================================
# LEF abstract
# ============================================================================

write_abstract_lef $build/7_1_abstract_raw.lef

set raw [open $build/7_1_abstract_raw.lef]
set lef [open $build/chert_roi.lef w]
set section ""
set dropped 0
while {[gets $raw line] >= 0} {
  if {[regexp {^  OBS} $line]} {
    set section obstruction
  } elseif {[regexp {^  END\s*$} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set section [expr {$layer eq "TopMetal1" ? "dropped" : "obstruction"}]
  }
  if {$section eq "dropped"} {
    incr dropped
    continue
  }
  puts $lef $line
}
close $raw
close $lef

puts "TopMetal1 obstruction lines dropped: $dropped"
