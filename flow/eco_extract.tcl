# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

# A session of its own, because extraction drops the router's patches from
# the database that it reads. The ECO then reads the routed database afresh.

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

read_db $build/5_2_route.odb

# One nominal corner, as in the finishing stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
