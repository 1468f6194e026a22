{
  "top": "gather_slice",
  "files": [
    "rtl/common/gu_pkg.sv",
    "rtl/common/clamp_high.sv",
    "rtl/common/clamp_low.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sram_128x64_1r1w.sv",
    "rtl/common/sram_64x256_1p.sv",
    "rtl/common/sync_bits.sv",
    "rtl/slice/bloom_filter.sv",
    "rtl/slice/first_set.sv",
    "rtl/slice/free_pool.sv",
    "rtl/slice/gather_slice.sv",
    "rtl/slice/hash_select.sv",
    "rtl/slice/line_buffer.sv",
    "rtl/slice/line_hash.sv",
    "rtl/slice/line_request.sv",
    "rtl/slice/miss_table.sv",
    "rtl/slice/release_engine.sv",
    "rtl/slice/slice_intake.sv",
    "rtl/slice/waiter_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gather_unit_tb",
    "files": [
      "rtl/top/address_gen.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/bist_control.sv",
      "rtl/top/drain.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/flop_queue.sv",
      "rtl/top/gather_unit.sv",
      "rtl/top/index_intake.sv",
      "rtl/top/memory_port.sv",
      "rtl/top/output_buffer.sv",
      "rtl/top/power_seq.sv",
      "rtl/top/release_collect.sv",
      "rtl/top/slice_clamps.sv",
      "rtl/top/slice_dispatch.sv",
      "rtl/top/tap_controller.sv",
      "tb/gather_model.sv",
      "tb/gather_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=protocol",
      "+test=random",
      "+test=resets",
      "+test=reset_crossing",
      "+test=power",
      "+test=registers",
      "+test=bist",
      "+test=ports",
      "+test=sequence"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/gather_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gather_slice/setup.tcl",
    "sdc": [
      "constraints/gather_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
