# ============================================================================
# chert_roi_compact.tcl : outline settings of the compact derivative
# ============================================================================

# The derivative keeps the width of the requirements' outline and 313 rows
# of core, 68% starting utilization from the measured cell area at the
# floorplan (specification, Compact derivative). The flow and the floorplan
# check source the file named by OUTLINE_SETTINGS; the rest of the flow is
# shared with chert_roi.tcl.
set core_width  2431.68
set core_height 1183.14
set margin_x    9.60
set margin_y    11.34

# Placement blockage in the east passages beside the ends of the accumulator
# column, where a table row narrows them (1) or none (0)
set passage_blockage 1

# Pin stretches, as in the requirements' outline. The 75 result pins north
# of the accumulator column span 124.3 um at 1.68 um in a 131.4 um stretch,
# so they stay on one layer.
set pixel_step    2.52
set result_step   1.68
set result_layer  Metal3
set register_step 1.92
set north_step    0.96

# Clock tree plan: no trunk; the balance window narrows with the skew
# target of 0.40 ns
set tree_trunk_target none
set tree_skew_half    0.17

# Tree builder: "port" builds from the clock ports, "all" builds every
# clock net on its own; buffer distance and cluster diameter in um
set tree_clock_nets       all
set tree_buffer_distance  300
set tree_cluster_diameter 100
# Custom stages of flow/cts.tcl that run, in their fixed order
set tree_stages {strip_split leaf_resize gate_outputs lifts balance macro_clocks macro_delay}

# Floorplan check targets: 68% +/- 0.5% at 2,450.88 um width, a die area of
# 2,950,000 to 2,960,000 um2 (about 2.03:1)
set target_utilization 68.0
set utilization_margin 0.5
set target_aspect      2.03
set aspect_margin      0.05
set target_die_width   2450.88
set die_area_min       2950000
set die_area_max       2960000
