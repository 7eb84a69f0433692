# Chert-ROI compact derivative sign-off limits, from the specification
# The outline is the derivative's own; its die-area goal is in the configuration
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_2"
load_ff = 30.0

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_err", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "image_lane_cycles"
value = "bench_image_cycles * bench_lanes"
max = 4096

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "bench_first_sum_cycles"
max = 20

[[goal]]
figure = "bench_last_sum_cycles"
max = 84
