{
  "top": "chebba_pid",
  "files": [
    "rtl/chebba_clock_gate.sv",
    "rtl/chebba_reset_sync.sv",
    "rtl/chebba_sram_256x64.sv",
    "rtl/chebba_sram_256x16.sv",
    "rtl/chebba_ingress.sv",
    "rtl/chebba_buffer.sv",
    "rtl/chebba_config.sv",
    "rtl/chebba_gain_array.sv",
    "rtl/chebba_accumulator.sv",
    "rtl/chebba_cluster.sv",
    "rtl/chebba_lookup.sv",
    "rtl/chebba_combiner.sv",
    "rtl/chebba_pid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chebba_pid_tb",
    "files": [
      "tb/chebba_pid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passthrough",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=framing",
      "+test=layers",
      "+test=extremes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chebba_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chebba_pid_func.sdc"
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
