{
  "top": "ilex_bank_pair",
  "files": [
    "rtl/ilex_pkg.sv",
    "rtl/ilex_sync.sv",
    "rtl/ilex_clock_gate.sv",
    "rtl/ilex_ring_station.sv",
    "rtl/ilex_data_ram.sv",
    "rtl/ilex_tag_ram.sv",
    "rtl/ilex_pending_write.sv",
    "rtl/ilex_bank_queue.sv",
    "rtl/ilex_valid_dirty.sv",
    "rtl/ilex_set_lock.sv",
    "rtl/ilex_fill_slots.sv",
    "rtl/ilex_victim_drain.sv",
    "rtl/ilex_output_buffer.sv",
    "rtl/ilex_bank.sv",
    "rtl/ilex_pair_registers.sv",
    "rtl/ilex_bank_pair.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/ilex_macro_upset_pkg.sv",
    "rtl/macros/fakeram7_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.053,
      "target_ns": 1.053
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
      "rtl/ilex_reset_sync.sv",
      "rtl/ilex_port_buffer.sv",
      "rtl/ilex_request_crossbar.sv",
      "rtl/ilex_return_crossbar.sv",
      "rtl/ilex_miss_tracker.sv",
      "rtl/ilex_wb_ram.sv",
      "rtl/ilex_wb_buffer.sv",
      "rtl/ilex_l2_interface.sv",
      "rtl/ilex_top_registers.sv",
      "rtl/ilex_l1d.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/ilex_tb_pkg.sv",
      "tb/ilex_ref_model.sv",
      "tb/ilex_l2_model.sv",
      "tb/ilex_ls_driver.sv",
      "tb/ilex_ring_master.sv",
      "tb/ilex_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=miss",
      "+test=evict",
      "+test=backpressure",
      "+test=errors,parity",
      "+test=ring",
      "+test=core_reset",
      "+test=resources",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilex_bank_pair-950/config.mk",
    "sdc": [
      "constraints/ilex_bank_pair-950_func.sdc"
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
