# ============================================================================
# func.sdc : functional mode constraints of chert_roi
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period  9.433 [get_ports clk]
create_clock -name reg_clk -period 20.000 [get_ports reg_clk]

set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Scan shift off, flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# Test mode off, resets pass through their synchronisers
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk reg_clk rst_n reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports res_ready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode scan_in*}]

set_load 0.010 [get_ports pix_ready]
set_load 0.030 [get_ports {res_valid res_sum* res_group* res_slot* res_last}]
set_load 0.010 [get_ports {reg_ack reg_err reg_rdata*}]
set_load 0.010 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ============================================================================
# Pixel input, clk
# ============================================================================

set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 3.8 [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_output_delay {*}$core_edge -max 3.8 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_ready]

# ============================================================================
# Result output, clk
# ============================================================================

set_input_delay  {*}$core_edge -max 4.7 [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 4.7 [get_ports {res_valid res_sum* res_group* res_slot* res_last}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_sum* res_group* res_slot* res_last}]

# ============================================================================
# Register port, reg_clk
# ============================================================================

set port_edge [at_mean_arrival reg_clk]

set_input_delay  {*}$port_edge -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$port_edge -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$port_edge -max 9.0 [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {reg_ack reg_err reg_rdata*}]

# ============================================================================
# Scan chains, idle in this mode
# ============================================================================

# Chains 0 to 6 run on clk, chain 7 on reg_clk
set_input_delay  {*}$core_edge -max 3.8 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 3.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$port_edge -max 3.8 [get_ports {scan_in[7]}]
set_input_delay  {*}$port_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 3.8 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Crossings from reg_clk to clk
# ============================================================================

# Request level into its two-flop synchroniser. The clocks are asynchronous,
# so the path is bounded by the crossing limit and has no hold check.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins reg_port.u_request_sync.first_stage*/D]
# Same crossing as above, hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins reg_port.u_request_sync.first_stage*/D]

# Held payload, loaded on the edge that raises the request and sampled only
# after the request has passed its synchroniser, so it only has to settle
# within the crossing limit.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {reg_port.access_write*/D reg_port.access_addr*/D reg_port.access_wdata*/D}]
# Same crossing as above, hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {reg_port.access_write*/D reg_port.access_addr*/D reg_port.access_wdata*/D}]

# ============================================================================
# Crossings from clk to reg_clk
# ============================================================================

# Acknowledge level into its two-flop synchroniser, bounded by the crossing
# limit because the clocks are asynchronous.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk] -to [get_pins reg_port.u_acknowledge_sync.first_stage*/D]
# Same crossing as above, hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_pins reg_port.u_acknowledge_sync.first_stage*/D]

# Held response, loaded on the edge that raises the acknowledge and sampled
# only after the acknowledge has passed its synchroniser, so it only has to
# settle within the crossing limit.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {reg_port.reg_err*/D reg_port.reg_rdata*/D}]
# Same crossing as above, hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_pins {reg_port.reg_err*/D reg_port.reg_rdata*/D}]

# ============================================================================
# Raw resets
# ============================================================================

# Both resets are asserted asynchronously from outside and released through
# synchronisers, so their paths are bounded by the crossing limit alone.
set_max_delay 9.4 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Same reset paths as above, hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
