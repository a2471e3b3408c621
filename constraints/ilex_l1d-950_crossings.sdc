# -----------------------------------------------------------------------------
# ilex_l1d-950_crossings.sdc : resets and ring/core clock crossings
# -----------------------------------------------------------------------------

# Resets
# Both reset pins are asynchronous and pass a two-flop reset synchronizer
# first, so the wire to it is bounded to one core period. Their input delays
# only give the timer a start, and the bound replaces the clocked check.
set_max_delay 1053 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer settles the reset pins, so their hold check is dropped.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core
# Control bits and the ring reset reach the core through two-flop
# synchronizers, so the path is bounded to one core period.
set_max_delay 1053 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the asynchronous crossing has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring
# Error events leave the core as toggles that a two-flop synchronizer on
# the ring clock samples, so the bound is one core period.
set_max_delay 1053 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the asynchronous crossing has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
