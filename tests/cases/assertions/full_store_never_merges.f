rtl/ilex_pkg.sv
rtl/ilex_clock_gate.sv
rtl/ilex_miss_tracker.sv
tests/cases/assertions/full_store_never_merges_tb.sv
