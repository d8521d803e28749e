{
  "top": "weft_rco",
  "files": [
    "rtl/weft_pkg.sv",
    "rtl/weft_sync.sv",
    "rtl/weft_reset_sync.sv",
    "rtl/weft_clock_gate.sv",
    "rtl/weft_clock_mux.sv",
    "rtl/weft_regfile_128x64.sv",
    "rtl/weft_regfile_64x64.sv",
    "rtl/async_fifo_write.sv",
    "rtl/async_fifo_read.sv",
    "rtl/tracker.sv",
    "rtl/retire.sv",
    "rtl/epoch_ctrl.sv",
    "rtl/d2d_port.sv",
    "rtl/ingress.sv",
    "rtl/switch.sv",
    "rtl/hold_queue.sv",
    "rtl/config_regs.sv",
    "rtl/weft_rco.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_d2d",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2d_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weft_rco_tb",
    "files": [
      "tb/weft_tb_pkg.sv",
      "tb/weft_rco_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=resets +seed=1",
      "+test=resets +seed=3",
      "+test=reset_lengths +seed=2",
      "+test=reset_lengths +seed=3",
      "+test=limits",
      "+test=overflow",
      "+test=config",
      "+test=stale_acks",
      "+test=ordering +seed=4",
      "+test=ordering +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/weft_ref_model.svh",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
