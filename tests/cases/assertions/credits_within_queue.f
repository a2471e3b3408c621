rtl/ilex_pkg.sv
rtl/ilex_request_crossbar.sv
tests/cases/assertions/credits_within_queue_tb.sv
