{
  "top": "tributary",
  "files": [
    "rtl/common/nabeul_pkg.sv",
    "rtl/common/bank_sram.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tributary/fft_butterfly.sv",
    "rtl/tributary/fft_commutator.sv",
    "rtl/tributary/fft_eighth_twiddle.sv",
    "rtl/tributary/fft_reorder.sv",
    "rtl/tributary/fft_split.sv",
    "rtl/tributary/fft_twiddle.sv",
    "rtl/tributary/moment_accumulator.sv",
    "rtl/tributary/real_fft.sv",
    "rtl/tributary/record_buffer.sv",
    "rtl/tributary/tributary.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_fast_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tributary_tb",
    "files": [
      "tb/rules/activity_rules_pkg.sv",
      "tb/rules/partition_rules.sv",
      "tb/tributary/tributary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=workload_copies",
      "+test=reset_port",
      "+test=reset_capture",
      "+test=reset_transform",
      "+test=reset_fit",
      "+test=windows",
      "+test=arithmetic",
      "+test=ports",
      "+test=gaps",
      "+test=own_resets",
      "+test=own_first"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nabeul_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tributary/config.mk",
    "sdc": [
      "constraints/tributary.func.sdc"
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
