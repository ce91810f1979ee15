{
  "top": "pms",
  "files": [
    "rtl/pms_pkg.sv",
    "rtl/channel/channel.sv",
    "rtl/channel/envelope.sv",
    "rtl/channel/flux_output.sv",
    "rtl/channel/inverse_curve.sv",
    "rtl/channel/partial_product_tree.sv",
    "rtl/channel/phase_acc.sv",
    "rtl/channel/pipelined_multiplier.sv",
    "rtl/channel/prefix_adder.sv",
    "rtl/channel/pulse_ctrl.sv",
    "rtl/channel/sine.sv",
    "rtl/channel/stark.sv",
    "rtl/channel/table_access.sv",
    "rtl/channel/tone.sv",
    "rtl/clock_wake.sv",
    "rtl/cmd_intake.sv",
    "rtl/dispatch.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_coef.sv",
    "rtl/lib/sram_envelope.sv",
    "rtl/lib/sram_sine.sv",
    "rtl/lib/sync.sv",
    "rtl/pms.sv",
    "rtl/registers.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/vz_report.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_syn",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_seq",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_syn_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_seq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pms_tb",
    "files": [
      "tb/pms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=vz_stall",
      "+test=chains",
      "+test=busy_tables",
      "+test=phase_offsets",
      "+test=latency_malformed",
      "+test=resets_full",
      "+test=reset_phases",
      "+test=review_cases",
      "+test=preempt_ring",
      "+test=status",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pms_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pms_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 1-Gb/s DDFS-based Baseband FDMA 8-Qubit Controller"
    ]
  }
}
