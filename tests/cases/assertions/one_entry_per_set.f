rtl/ilex_pkg.sv
rtl/ilex_clock_gate.sv
rtl/ilex_miss_tracker.sv
tests/cases/assertions/one_entry_per_set_tb.sv
