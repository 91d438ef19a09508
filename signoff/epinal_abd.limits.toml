kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# sample stream, front end adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# result stream, layer 2 across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# window deadline, worst case of the sustained run
[[goal]]
figure = "bench_window_latency_cycles"
max = 14375

# outline frozen at RTL freeze: the notched core at 53% utilization, bounding box 2,382.72 x 1,701.00 um
[[goal]]
figure = "die_area_um2"
max = 4053010

# release 2.0: power of the sustained workload at the typical corner, about 60% of release 1.1's 7.57 mW
[[goal]]
figure = "power_mw"
max = 4.5
