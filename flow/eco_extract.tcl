# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

# A session of its own, because extraction drops the router's patches from
# the database that it reads. The ECO then reads the routed database afresh.

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

read_db $build/5_2_route.odb

# One extraction, scaled to each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The platform's rules are nominal only, and OpenRCX skips a second corner
# on the same model. Each corner therefore scales the extracted capacitance,
# ground and coupling alike, by 1.12 (slow) or 0.88 (fast) and keeps the
# resistance, as sign-off does with these rules. Each adjust_rc factor
# applies to the extracted values, not to those of the previous call.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/5_3_eco_input_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/5_3_eco_input_fast.spef
