# Ilex-L1D top level: limits from the specification
kind = "block"
kit  = "asap7"
cells = 36000                      # ceiling: twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; partitions hold 1%

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs, one core period

# Clocks: functional mode first, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = "ls_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_requests_per_100_cycles"
min = 300

[[goal]]
figure = "bench_gather_issue_cycles"
max = 4

[[goal]]
figure = "bench_load_hit_latency_cycles"
max = 5

# Outline at RTL freeze: four partitions of 53% utilization, a 56 um spine,
# 8 um channel and core margins; 298.244 x 186.570 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 55644
