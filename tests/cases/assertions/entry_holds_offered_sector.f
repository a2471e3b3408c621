rtl/ilex_pkg.sv
rtl/ilex_clock_gate.sv
rtl/ilex_miss_tracker.sv
tests/cases/assertions/entry_holds_offered_sector_tb.sv
