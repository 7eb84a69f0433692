# ============================================================================
# views_load.tcl : final database at one corner alone
# ============================================================================

set build    $::env(BUILD)
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Only this corner's Liberty is read. With a second corner loaded, OpenSTA
# gives the fast view the slow corner's clock-to-output.
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
             $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
             $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

read_db   $build/6_final.odb
read_spef $build/6_final_$corner.spef
