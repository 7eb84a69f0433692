# ============================================================================
# grt_netlist.tcl : netlist and typical parasitics at global route
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out      $::env(GRT_OUT)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(GRT_ODB)

# Placement estimates, as the power of run RL1 at this stage was judged
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/5_1_grt_typ.spef

write_verilog $out/5_1_grt.v
