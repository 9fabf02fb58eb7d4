{
  "top": "iod_top",
  "files": [
    "rtl/common/iod_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/slice/iod_slice.sv",
    "rtl/slice/iod_slice_arbiter.sv",
    "rtl/slice/iod_slice_counter.sv",
    "rtl/slice/iod_slice_hold.sv",
    "rtl/slice/iod_slice_input.sv",
    "rtl/slice/iod_slice_match.sv",
    "rtl/slice/iod_slice_output.sv",
    "rtl/slice/iod_slice_prefix.sv",
    "rtl/slice/iod_slice_store.sv",
    "rtl/drain/iod_drain.sv",
    "rtl/drain/iod_drain_bank.sv",
    "rtl/drain/iod_drain_pending.sv",
    "rtl/top/iod_axi_slave.sv",
    "rtl/top/iod_hold_timer.sv",
    "rtl/top/iod_register_file.sv",
    "rtl/top/iod_sequencer.sv",
    "rtl/top/iod_station.sv",
    "rtl/top/iod_status_collect.sv",
    "rtl/top/iod_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iod_tb",
    "files": [
      "tb/iod_reference.sv",
      "tb/iod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=store",
      "+test=order",
      "+test=abort",
      "+test=registers",
      "+test=resets",
      "+test=reset_phases",
      "+test=wrap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=release",
      "+test=timers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iod_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "iod_slice",
    "iod_drain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iod_top/config.mk",
    "sdc": [
      "constraints/iod_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
