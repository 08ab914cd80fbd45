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
    "top": "nabeul_fem_tb",
    "files": [
      "rtl/top/clock_reset.sv",
      "rtl/top/clock_copy.sv",
      "rtl/top/control_carry.sv",
      "rtl/top/cross_power.sv",
      "rtl/top/cross_product.sv",
      "rtl/top/fit_cordic.sv",
      "rtl/top/fit_divider.sv",
      "rtl/top/fit_engine.sv",
      "rtl/top/fit_multiplier.sv",
      "rtl/top/fit_sqrt.sv",
      "rtl/top/fit_sums.sv",
      "rtl/top/moment_capture.sv",
      "rtl/top/nabeul_fem.sv",
      "rtl/top/packet_decoder.sv",
      "rtl/top/packet_port.sv",
      "rtl/top/packet_registers.sv",
      "rtl/top/packet_report.sv",
      "rtl/top/packet_stream_in.sv",
      "rtl/top/packet_stream_out.sv",
      "rtl/top/record_scheduler.sv",
      "rtl/top/scheduler_capture.sv",
      "rtl/top/scheduler_carry.sv",
      "rtl/top/scheduler_transform.sv",
      "rtl/top/tap_capture.sv",
      "macros/fakeram7_2p_64x64/fakeram7_2p_64x64.sv",
      "tb/nabeul_fem_tb_pkg.sv",
      "tb/stream_checker.sv",
      "tb/tap_monitor.sv",
      "tb/nabeul_fem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tributary_xi",
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=reset_port",
      "+test=reset_capture",
      "+test=reset_transform",
      "+test=reset_fit",
      "+test=windows",
      "+test=arithmetic",
      "+test=ports",
      "+test=gaps"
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
