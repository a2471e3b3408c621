# -----------------------------------------------------------------------------
# ilex_bank_pair-950_crossings.sdc : ring and core clock crossings
# -----------------------------------------------------------------------------

# Ring to core
# The ring station's control bits reach the core through two-flop
# synchronizers, so the path is bounded to one core period and its hold
# check is dropped: the clocks have no phase relation.
set_max_delay 1053 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the asynchronous crossing has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring
# Parity error events leave the core as toggles that a two-flop
# synchronizer on the ring clock samples, so the bound is one core period.
set_max_delay 1053 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the asynchronous crossing has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
