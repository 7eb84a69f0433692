# ============================================================================
# synth.tcl : Yosys synthesis of chert_roi at the slow corner
# ============================================================================

yosys -import
package require json

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ============================================================================
# Libraries
# ============================================================================

# The SRAM Liberty at the slow corner is the timing model of the macros
read_liberty -lib $cell_lib
read_liberty -lib $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ============================================================================
# Sources
# ============================================================================

set channel [open design.json]
set design  [json::json2dict [read $channel]]
close $channel

set top [dict get $design top]
set include_args {}
foreach folder [dict get $design inc] {
  lappend include_args -I $folder
}

read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $top \
  {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# Wrappers of kit cells stay whole until the final flatten, so that no
# optimisation merges or moves a synchroniser stage or a clock gate.
setattr -mod -set keep_hierarchy 1 chert_roi_sync* chert_roi_reset_sync* chert_roi_clock_gate*

# ============================================================================
# Generic synthesis, by unit
# ============================================================================

set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $top -booth -noabc -run :fine
synth -top $top -booth -noabc -extra-map $adders -run fine:
opt -purge

# Register names
# Flops are named after the RTL register that they hold, bit by bit, so that
# the equivalence check pairs them without search.
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

# Clock gates come from the RTL, delay cells are left to hold repair, and no
# pad cell may stand in for a buffer
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_IOPad*} {
  lappend dont_use -dont_use $cell
}

# Flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay
# The default ABC script gives slow logic on this kit. The one below maps for
# delay at the clock period and then sizes.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel

abc -liberty $cell_lib {*}$dont_use -constr $constraints -D 9433 \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# Cells are named after their unit, so that placement can be read by unit
yosys rename -enumerate -pattern _%_ t:*

# ============================================================================
# Cell count by unit
# ============================================================================

# Cells of each module, summed over its instances, with and without the
# buffers that ABC leaves, which the floorplan removes
tee -q -o $build/1_synth_units.json stat -json -liberty $cell_lib

set channel [open $build/1_synth_units.json]
set units   [dict get [json::json2dict [read $channel]] modules]
close $channel

set totals [dict create]
dict for {module figures} $units {
  set unit [lindex [split [string trimleft $module \\] \$] 0]
  set cells   0
  set buffers 0
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[string match sg13g2_* $type]} {
      incr cells $count
    }
    if {[string match sg13g2_buf_* $type]} {
      incr buffers $count
    }
  }
  dict update totals $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0 0.0}}] instances unit_cells unit_buffers area
    set entry [list [incr instances] [incr unit_cells $cells] [incr unit_buffers $buffers] [expr {$area + [dict get $figures area]}]]
  }
}

set report [open $build/1_synth_cells.rpt w]
puts $report [format "%-26s %9s %9s %9s %14s" unit instances cells buffers "without buf."]
set sum_cells   0
set sum_buffers 0
foreach unit [lsort -integer -decreasing -index 2 [lmap {name entry} $totals {list $name {*}$entry}]] {
  lassign $unit name instances cells buffers
  puts $report [format "%-26s %9d %9d %9d %14d" $name $instances $cells $buffers [expr {$cells - $buffers}]]
  incr sum_cells   $cells
  incr sum_buffers $buffers
}
puts $report [format "%-26s %9s %9d %9d %14d" total "" $sum_cells $sum_buffers [expr {$sum_cells - $sum_buffers}]]
close $report

# ============================================================================
# Flat netlist
# ============================================================================

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Internal buses are split, ports stay whole, so that the netlists written
# from the database keep the RTL's vector ports
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build/1_synth_check.txt check -assert -mapped
tee -q -o $build/1_synth_flat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Flat totals
set channel [open $build/1_synth_flat.json]
set flat    [dict get [json::json2dict [read $channel]] modules \\$top]
close $channel

set kinds [dict create cells 0 buffers 0 ties 0 macros 0]
dict for {type count} [dict get $flat num_cells_by_type] {
  if {![string match sg13g2_* $type]} {
    dict incr kinds macros $count
    continue
  }
  dict incr kinds cells $count
  if {[string match sg13g2_buf_* $type]} {
    dict incr kinds buffers $count
  }
  if {[string match sg13g2_tie* $type]} {
    dict incr kinds ties $count
  }
}
set report [open $build/1_synth_cells.rpt a]
puts $report ""
puts $report [format "%-26s %9d" "flat netlist cells" [dict get $kinds cells]]
puts $report [format "%-26s %9d" "  buffers" [dict get $kinds buffers]]
puts $report [format "%-26s %9d" "  ties" [dict get $kinds ties]]
puts $report [format "%-26s %9d" "  without buffers, ties" [expr {[dict get $kinds cells] - [dict get $kinds buffers] - [dict get $kinds ties]}]]
puts $report [format "%-26s %9d" "macros" [dict get $kinds macros]]
puts $report [format "%-26s %12.1f um2" "cell area" [dict get $flat area]]
close $report
