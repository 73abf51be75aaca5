{
  "top": "jayapura_eq",
  "files": [
    "rtl/jeq_pkg.sv",
    "rtl/jeq_sync.sv",
    "rtl/jeq_reset_sync.sv",
    "rtl/jeq_clock_gate.sv",
    "rtl/jeq_sram_256x32.sv",
    "rtl/jeq_sram_256x128.sv",
    "rtl/jeq_staging.sv",
    "rtl/jeq_input_stage.sv",
    "rtl/jeq_noise_tables.sv",
    "rtl/jeq_scheduler.sv",
    "rtl/jeq_weight_fetch.sv",
    "rtl/jeq_mac_lane.sv",
    "rtl/jeq_lane_sum.sv",
    "rtl/jeq_seed_table.sv",
    "rtl/jeq_estimator.sv",
    "rtl/jeq_reciprocal.sv",
    "rtl/jeq_equalizer.sv",
    "rtl/jeq_output_stage.sv",
    "rtl/jeq_revision.sv",
    "rtl/jeq_core_regs.sv",
    "rtl/jeq_bridge_core.sv",
    "rtl/jeq_ring_node.sv",
    "rtl/jayapura_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jayapura_eq_tb",
    "files": [
      "tb/jeq_tb_pkg.sv",
      "tb/jeq_tb_model_pkg.sv",
      "tb/jeq_tb_control.sv",
      "tb/jeq_tb_ring.sv",
      "tb/jeq_tb_stream.sv",
      "tb/jeq_tb_steps.sv",
      "tb/jeq_tb_traffic_runs.sv",
      "tb/jeq_tb_reset_runs.sv",
      "tb/jeq_tb_check_runs.sv",
      "tb/jeq_tb_event_runs.sv",
      "tb/jeq_tb_freeze_runs.sv",
      "tb/jayapura_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_mixed",
      "+test=ring_traffic",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=protocol_errors",
      "+test=arith_extremes",
      "+test=wset_rewrite",
      "+test=ring_spacing",
      "+test=vectors",
      "+test=events"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jayapura_eq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
