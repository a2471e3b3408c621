rtl/ilex_pkg.sv
rtl/ilex_clock_gate.sv
rtl/macros/fakeregfile_128x64.sv
rtl/ilex_wb_ram.sv
rtl/ilex_wb_buffer.sv
tests/cases/assertions/evict_into_reserved_slot_tb.sv
