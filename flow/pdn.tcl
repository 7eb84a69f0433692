# ============================================================================
# pdn.tcl : power grid of chert_roi
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/2_2_scan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Metal1 rails reach the TopMetal1 straps, which are the block's supply pins,
# through via stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins run upright on Metal4. A VDD strap must cross both
# the VDD! band beside the pin row (38.8 um high on the tables, 47.0 um on the
# accumulators) and the VDDARRAY! band above it. Straps at 5, 55, 105 um and
# so on from the macro's lower edge hit both bands in R0 and in MX, for both
# macro heights.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -voltage_domains CORE -halo {20 20 20 20} -grid_over_boundary
add_pdn_stripe  -grid tables -layer Metal5 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

define_pdn_grid -name accumulators -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -voltage_domains CORE -halo {20 20 20 20} -grid_over_boundary
add_pdn_stripe  -grid accumulators -layer Metal5 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid accumulators -layers {Metal4 Metal5}
add_pdn_connect -grid accumulators -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Every supply pin on a supply net
set block    [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

# Each net in one piece, with the macros' pins on it
check_power_grid -net VDD -floorplanning -error_file $build/2_3_pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/2_3_pdn_vss.rpt

write_db $build/2_3_pdn.odb
