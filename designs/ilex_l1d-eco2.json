{
  "top": "ilex_l1d",
  "files": [
    "build/eco2/src/rtl/ilex_pkg.sv",
    "build/eco2/src/rtl/ilex_sync.sv",
    "build/eco2/src/rtl/ilex_clock_gate.sv",
    "build/eco2/src/rtl/ilex_ring_station.sv",
    "build/eco2/src/rtl/ilex_data_ram.sv",
    "build/eco2/src/rtl/ilex_tag_ram.sv",
    "build/eco2/src/rtl/ilex_pending_write.sv",
    "build/eco2/src/rtl/ilex_bank_queue.sv",
    "build/eco2/src/rtl/ilex_valid_dirty.sv",
    "build/eco2/src/rtl/ilex_set_lock.sv",
    "build/eco2/src/rtl/ilex_fill_slots.sv",
    "build/eco2/src/rtl/ilex_victim_drain.sv",
    "build/eco2/src/rtl/ilex_output_buffer.sv",
    "build/eco2/src/rtl/ilex_bank.sv",
    "build/eco2/src/rtl/ilex_pair_registers.sv",
    "build/eco2/src/rtl/ilex_bank_pair.sv",
    "build/eco2/src/rtl/macros/fakeram_256x64.sv",
    "build/eco2/src/rtl/macros/ilex_macro_upset_pkg.sv",
    "build/eco2/src/rtl/macros/fakeram7_64x28.sv",
    "build/eco2/src/rtl/ilex_reset_sync.sv",
    "build/eco2/src/rtl/ilex_port_buffer.sv",
    "build/eco2/src/rtl/ilex_request_crossbar.sv",
    "build/eco2/src/rtl/ilex_return_crossbar.sv",
    "build/eco2/src/rtl/ilex_miss_tracker.sv",
    "build/eco2/src/rtl/ilex_wb_ram.sv",
    "build/eco2/src/rtl/ilex_wb_buffer.sv",
    "build/eco2/src/rtl/ilex_l2_interface.sv",
    "build/eco2/src/rtl/ilex_top_registers.sv",
    "build/eco2/src/rtl/ilex_l1d.sv",
    "build/eco2/src/rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilex_l1d_tb",
    "files": [
      "build/eco2/src/tb/ilex_tb_pkg.sv",
      "build/eco2/src/tb/ilex_ref_model.sv",
      "build/eco2/src/tb/ilex_l2_model.sv",
      "build/eco2/src/tb/ilex_ls_driver.sv",
      "build/eco2/src/tb/ilex_ring_master.sv",
      "build/eco2/src/tb/ilex_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict,miss",
      "+test=evict",
      "+test=backpressure",
      "+test=errors,parity,eco2_log",
      "+test=ring,eco2_ring",
      "+test=core_reset,eco2_core",
      "+test=resources",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=eco1_log,eco1_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/ilex_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "ilex_bank_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilex_l1d/config.mk",
    "sdc": [
      "constraints/ilex_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
