{
  "top": "retry_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/schedule_table.sv",
    "rtl/syndrome_table.sv",
    "rtl/sample_store.sv",
    "rtl/sova_engine.sv",
    "rtl/joint_detector.sv",
    "rtl/ranker.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_lane_buffer.sv",
    "rtl/ldpc_check_store.sv",
    "rtl/ldpc_syndrome.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/retry_sequencer.sv",
    "rtl/output_stream.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/control_registers.sv",
    "rtl/retry_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "retry_decoder_tb",
    "files": ["tb/retry_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core_samples",
      "+test=reset_core_decoded",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=framing",
      "+test=backpressure",
      "+test=pins",
      "+test=never",
      "+test=events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__main__.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "tools/tools.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
