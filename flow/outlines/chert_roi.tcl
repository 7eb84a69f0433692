# ============================================================================
# chert_roi.tcl : outline settings of chert_roi, the requirements' outline
# ============================================================================

# Everything that differs between the block's outlines stands here and in
# chert_roi_compact.tcl. The flow and the floorplan check source the file
# named by OUTLINE_SETTINGS; the rest of the flow is shared.

# Outline fixed at RTL freeze: 53% starting utilization at 1.6:1 for the
# frozen netlist, on whole sites and rows (specification, Floorplan)
set core_width  2431.68
set core_height 1523.34
set margin_x    9.60
set margin_y    11.34

# Placement blockage in the east passages beside the ends of the accumulator
# column, where a table row narrows them (1) or none (0)
set passage_blockage 0

# Pin stretches: the step of each interface's pins along its edge, in um,
# and the layer of the result pins on the east edge
set pixel_step    2.52
set result_step   1.68
set result_layer  Metal3
set register_step 1.92
set north_step    0.96

# Clock tree plan
# tree_trunk_target: mean clk register latency, slow, placement parasitics,
# that buffers at the head of clk make up to (release 1.0's, run RL1), or
# none for no trunk
set tree_trunk_target 3.821
# Half the routed balance window of the clk registers around their mean, ns
set tree_skew_half    0.20

# Tree builder: "port" builds from the clock ports, "all" builds every
# clock net on its own; buffer distance and cluster diameter in um
set tree_clock_nets       port
set tree_buffer_distance  200
set tree_cluster_diameter 60
# Custom stages of flow/cts.tcl that run, in their fixed order
set tree_stages {regional far_registers leaf_resize gate_outputs lifts balance outliers macro_clocks}

# Floorplan check targets
set target_utilization 53.0
set utilization_margin 0.5
set target_aspect      1.6
set aspect_margin      0.05
set target_die_width   2450.88
set die_area_min       3780000
set die_area_max       3790000
