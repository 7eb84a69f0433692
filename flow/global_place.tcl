# ============================================================================
# global_place.tcl : global placement of chert_roi
# ============================================================================

set build $::env(BUILD)

set_thread_count 4

read_db $build/2_3_pdn.odb
source flow/corners.tcl
source flow/constraints.tcl

# Routing resources as the placer sees them
# Metal2 and Metal3 are derated most, because pin access and the rails' via
# stacks crowd them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Placement
global_placement -density 0.60 -routability_driven -timing_driven

# Report
estimate_parasitics -placement

report_worst_slack -max -digits 3 >  $build/3_1_gplace.rpt
report_tns -digits 3              >> $build/3_1_gplace.rpt

# Supplies of the buffers that timing-driven placement added
global_connect

write_db $build/3_1_gplace.odb
