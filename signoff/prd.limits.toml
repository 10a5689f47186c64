kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_sweep_cycles"
max = 2688000

[[goal]]
figure = "die_area_um2"
max = 3388500
