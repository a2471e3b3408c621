rtl/ilex_pkg.sv
rtl/ilex_sync.sv
rtl/ilex_clock_gate.sv
rtl/ilex_ring_station.sv
rtl/ilex_data_ram.sv
rtl/ilex_tag_ram.sv
rtl/ilex_pending_write.sv
rtl/ilex_bank_queue.sv
rtl/ilex_valid_dirty.sv
rtl/ilex_set_lock.sv
rtl/ilex_fill_slots.sv
rtl/ilex_victim_drain.sv
rtl/ilex_output_buffer.sv
rtl/ilex_bank.sv
rtl/ilex_pair_registers.sv
rtl/ilex_bank_pair.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/ilex_macro_upset_pkg.sv
rtl/macros/fakeram7_64x28.sv
rtl/ilex_reset_sync.sv
rtl/ilex_port_buffer.sv
rtl/ilex_request_crossbar.sv
rtl/ilex_return_crossbar.sv
rtl/ilex_miss_tracker.sv
rtl/ilex_wb_ram.sv
rtl/ilex_wb_buffer.sv
rtl/ilex_l2_interface.sv
rtl/ilex_top_registers.sv
rtl/ilex_l1d.sv
rtl/macros/fakeregfile_128x64.sv
tests/cases/assertions/fill_last_before_later_grant_tb.sv
