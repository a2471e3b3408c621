# Ilex-L1D bank-pair partition: limits from the specification
kind = "block"
kit  = "asap7"
cells = 40000                      # ceiling: twice the partition estimate of 20,000

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% per rail; the top holds 2%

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# Outline at RTL freeze: 53% utilization of the freeze netlist; 120.042 x 88.020 um
[[goal]]
figure = "die_area_um2"
max = 10567
