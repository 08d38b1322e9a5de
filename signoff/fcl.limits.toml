kind = "block"
kit = "asap7"

# Ceiling at twice the specification's estimate of 50,000 cells
cells = 100000

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
# Each interface's figure binds both of its directions.

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

# POWER
# 3% static drop at 1.25 times peak workload power is 2.4% at the measured peak, since drop scales with current.

[limits]
ir_drop_pct = 2.4

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 2.5

# ROUTING

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
# The workload run prints FIGURE throughput_mrps, and every run prints FIGURE latency_cycles for records that met no backpressure.

[[goal]]
figure = "bench_throughput_mrps"
min = 1060

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# Outline fixed at RTL freeze: 1.25:1 at 50% starting utilization, a die of 152.172 x 122.580 um
[[goal]]
figure = "die_area_um2"
max = 18654
