# Bahia-CFAR compact derivative: limits in the smaller outline

kind = "block"
kit = "ihp-sg13g2"

# Planned size, about 33,000 cells (requirements, scope)
cells = 33000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cap"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift and capture at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Ingress, west edge, correlator abuts
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
load_ff = 10

# Egress, east edge, packer across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

# Pass-through, north in and south out
[[timing.port]]
name = ["cap_in_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cap_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 20

# Test ports, a quarter of the period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

# Functional ports in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drivers and loads
[[timing.port]]
name = ["clk_core", "clk_cap"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Rate from the bench's workload run; shot latency, worst over the runs
# that print it
[[goal]]
figure = "bench_shot_cycles"
max = 1024

[[goal]]
figure = "bench_max_latency_cycles"
max = 1000

# Compact outline: a 2:1 rectangle of at most 3,900,000 um2, about
# 2,792.8 x 1,396.4 um, for the smaller slot of the next chip
[[goal]]
figure = "die_area_um2"
max = 3900000
