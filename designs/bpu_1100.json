{
  "top": "bpu",
  "files": [
    "rtl/bpu.v",
    "rtl/bpu_cfg_port.v",
    "rtl/bpu_clock_gate.v",
    "rtl/bpu_hash.v",
    "rtl/bpu_history.v",
    "rtl/bpu_large_table.v",
    "rtl/bpu_lookup.v",
    "rtl/bpu_ram_256x64.v",
    "rtl/bpu_recency.v",
    "rtl/bpu_record.v",
    "rtl/bpu_regfile_64x64.v",
    "rtl/bpu_regs.v",
    "rtl/bpu_reset_sync.v",
    "rtl/bpu_rotator.v",
    "rtl/bpu_rotator_stage.v",
    "rtl/bpu_small_table.v",
    "rtl/bpu_snapshot.v",
    "rtl/bpu_sum.v",
    "rtl/bpu_sync.v",
    "rtl/bpu_trainer.v",
    "rtl/bpu_update_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_ref.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seeds=3",
      "+test=history",
      "+test=bank",
      "+test=starve",
      "+test=repair",
      "+test=loop",
      "+test=regport",
      "+test=reset",
      "+test=transfer_reset",
      "+test=mispredict_only",
      "+test=regport_phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bpu_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
