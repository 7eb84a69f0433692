# ============================================================================
# chert_roi_compact.toml : sign-off configuration of the compact derivative
# ============================================================================

# The same block as chert_roi.toml in an outline of its own: 2,450.88 um
# wide at 68% starting utilization (specification, Compact derivative). Its
# limits are the requirements' without the die-area goal of their outline,
# which stands below as the derivative's own. Everything else is as in
# chert_roi.toml, with this configuration's build folder.
include  = "signoff/chert_roi_compact.limits.toml"
design   = "design.json"
patience = 4

# ============================================================================
# Outline of the derivative
# ============================================================================

# 313 rows of 2,431.68 um core in 1.x's margins: 2,450.88 x 1,205.82 um
[[goal]]
figure = "die_area_um2"
min = 2950000
max = 2960000

[files]
synth = "build/chert_roi_compact/1_synth.v"
odb   = "build/chert_roi_compact/6_final.odb"
gds   = "build/chert_roi_compact/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets outside the specification's
# ============================================================================

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name      = ["pix_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver    = "sg13g2_buf_2"
load_ff   = 30.0

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_err", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

# Scan ports, idle in func, a quarter of the 40 ns period in shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Power: the sustained full-load span of the workload run
# ============================================================================

# The workload bench prints load_start_ns and load_end_ns around the span in
# which pixels stream in at full rate and the accumulators read and write every
# cycle; power_mw and the static IR drop are judged over that span alone, not
# averaged with the idle and table-loading phases of the run.
[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in test mode each raw reset drives its own domain through the bypass of its synchroniser, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_port.request", "reg_port.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.payload_write", "reg_port.payload_addr", "reg_port.payload_wdata"]
reason = "payload held in reg_clk flops from the start of a transfer, sampled by the core only through a clock gate enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.response_error", "reg_port.response_rdata"]
reason = "response held in core flops before the acknowledge rises, sampled by the port only after the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted asynchronously and released through a two-flop synchroniser in each domain that they clear"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement, so the ports only meet the chains in the layout"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Each entry damages a copy of the project or its build, and the check named
# in command must then fail with the line given in says.

# ============================================================================
# Four-state simulation
# ============================================================================

[[fault]]
name    = "four_state_res_last_without_reset"
patch   = "checks/faults/four_state_res_last.patch"
command = "make CONFIG=chert_roi_compact check-four-state"
says    = "samples of a control output were X or Z after reset"

# ============================================================================
# Clock gating
# ============================================================================

[[fault]]
name    = "gated_flops_gate_bypassed"
build   = "python3 checks/faults/bypass_clock_gate.py build/chert_roi_compact/6_final.v $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
command = "make CONFIG=chert_roi_compact check-gated-flops"
says    = "of flops behind a clock gate, target 90.00%"
needs   = ["build/chert_roi_compact/6_final.v"]

# ============================================================================
# Floorplan and scan rules
# ============================================================================

[[fault]]
name    = "floorplan_table_macro_flipped"
build   = "FAULT_ODB=build/chert_roi_compact/3_3_dplace.odb openroad -no_init -exit checks/faults/flip_table_macro.tcl"
command = "make CONFIG=chert_roi_compact check-floorplan"
says    = "FAIL table_2"
needs   = ["build/chert_roi_compact/3_3_dplace.odb", "build/chert_roi_compact/1_synth.v"]

[[fault]]
name    = "floorplan_die_of_other_outline"
build   = "FAULT_ODB=build/chert_roi_compact/3_3_dplace.odb openroad -no_init -exit checks/faults/grow_die.tcl"
command = "make CONFIG=chert_roi_compact check-floorplan"
says    = "FAIL die_area"
needs   = ["build/chert_roi_compact/3_3_dplace.odb", "build/chert_roi_compact/1_synth.v"]

[[fault]]
name    = "floorplan_pixel_pin_moved"
build   = "FAULT_ODB=build/chert_roi_compact/3_3_dplace.odb openroad -no_init -exit checks/faults/move_pixel_pin.tcl"
command = "make CONFIG=chert_roi_compact check-floorplan"
says    = "pix_valid (north, rule west)"
needs   = ["build/chert_roi_compact/3_3_dplace.odb", "build/chert_roi_compact/1_synth.v"]

# ============================================================================
# TopMetal2
# ============================================================================

[[fault]]
name    = "topmetal2_rectangle"
build   = "$PYTHON_EXE checks/faults/add_topmetal2.py build/chert_roi_compact/6_final.gds"
command = "make CONFIG=chert_roi_compact check-no-topmetal2"
says    = "FAIL no_topmetal2"
needs   = ["build/chert_roi_compact/6_final.gds"]

# ============================================================================
# GDS merge
# ============================================================================

[[fault]]
name    = "gds_merge_sram_copy_damaged"
build   = "$PYTHON_EXE checks/faults/damage_sram_copy.py $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/chert_roi_compact/sram_fault"
command = "$PYTHON_EXE flow/gds_merge.py --path build/chert_roi_compact/sram_fault $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds --output build/chert_roi_compact/sram_fault.gds RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
says    = "FAIL gds_merge: shared cells differ between RM_IHPSG13_1P_1024x64_c2_bm_bist and RM_IHPSG13_2P_256x32_c2_bm_bist: RSC_IHPSG13_INVX2"
needs   = []

# ============================================================================
# Scan shift
# ============================================================================

[[fault]]
name    = "scan_chain_broken"
build   = "python3 checks/faults/break_scan_chain.py build/chert_roi_compact/6_final.v $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
command = "make CONFIG=chert_roi_compact check-scan-shift"
says    = "scan flops outside chains"
needs   = ["build/chert_roi_compact/6_final.v"]

[[fault]]
name    = "scan_clock_gate_not_transparent"
build   = "python3 checks/faults/gate_test_pin_low.py build/chert_roi_compact/6_final.v $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
command = "make CONFIG=chert_roi_compact check-scan-shift"
says    = "shifted -1 bits"
needs   = ["build/chert_roi_compact/6_final.v"]

[[fault]]
name    = "scan_memory_enable_unmasked"
build   = "python3 checks/faults/unmask_memory_enable.py build/chert_roi_compact/6_final.v"
command = "make CONFIG=chert_roi_compact check-scan-shift"
says    = "memory enable samples not low while scan_en was high"
needs   = ["build/chert_roi_compact/6_final.v"]

# ============================================================================
# Idle power
# ============================================================================

[[fault]]
name    = "idle_power_load_activity"
build   = "CONFIG=chert_roi_compact CHECK_OUT=build/checks_compact bash checks/faults/force_idle_activity.sh"
command = "make CONFIG=chert_roi_compact check-idle-power"
says    = "unarmed idle at"
needs   = ["build/chert_roi_compact/6_final.v", "build/chert_roi_compact/6_final.odb", "build/chert_roi_compact/6_final_typ.spef"]

# ============================================================================
# Hand-off views
# ============================================================================

[[fault]]
name    = "views_lef_pin_renamed"
build   = "python3 checks/faults/rename_lef_pin.py build/chert_roi_compact/chert_roi.lef"
command = "make CONFIG=chert_roi_compact check-views"
says    = "FAIL ports lef: 1 missing (pix_valid)"
needs   = ["build/chert_roi_compact/chert_roi.lef", "build/chert_roi_compact/6_final.def", "build/chert_roi_compact/6_final.gds",
           "build/chert_roi_compact/6_final.v", "build/chert_roi_compact/chert_roi_power.v",
           "build/chert_roi_compact/chert_roi_slow.lib", "build/chert_roi_compact/chert_roi_fast.lib",
           "build/chert_roi_compact/6_final_slow.spef", "build/chert_roi_compact/6_final_fast.spef",
           "build/chert_roi_compact/chert_roi_func_slow.sdc", "build/chert_roi_compact/chert_roi_func_fast.sdc",
           "build/chert_roi_compact/chert_roi_shift_slow.sdc", "build/chert_roi_compact/chert_roi_shift_fast.sdc",
           "build/chert_roi_compact/chert_roi_latency_slow.txt", "build/chert_roi_compact/chert_roi_latency_fast.txt"]

[[fault]]
name    = "views_lef_pin_moved"
build   = "python3 checks/faults/move_lef_pin.py build/chert_roi_compact/chert_roi.lef"
command = "make CONFIG=chert_roi_compact check-views"
says    = "FAIL pins notes: 1 more than 0.005 um from the notes' position (pix_valid"
needs   = ["build/chert_roi_compact/chert_roi.lef", "build/chert_roi_compact/6_final.def", "build/chert_roi_compact/6_final.gds",
           "build/chert_roi_compact/6_final.v", "build/chert_roi_compact/chert_roi_power.v",
           "build/chert_roi_compact/chert_roi_slow.lib", "build/chert_roi_compact/chert_roi_fast.lib",
           "build/chert_roi_compact/6_final_slow.spef", "build/chert_roi_compact/6_final_fast.spef",
           "build/chert_roi_compact/chert_roi_func_slow.sdc", "build/chert_roi_compact/chert_roi_func_fast.sdc",
           "build/chert_roi_compact/chert_roi_shift_slow.sdc", "build/chert_roi_compact/chert_roi_shift_fast.sdc",
           "build/chert_roi_compact/chert_roi_latency_slow.txt", "build/chert_roi_compact/chert_roi_latency_fast.txt"]
