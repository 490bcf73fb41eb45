{
  "top": "bpu",
  "files": [
    "build/eco/src/rtl/bpu.v",
    "build/eco/src/rtl/bpu_cfg_port.v",
    "build/eco/src/rtl/bpu_clock_gate.v",
    "build/eco/src/rtl/bpu_hash.v",
    "build/eco/src/rtl/bpu_history.v",
    "build/eco/src/rtl/bpu_large_table.v",
    "build/eco/src/rtl/bpu_lookup.v",
    "build/eco/src/rtl/bpu_ram_256x64.v",
    "build/eco/src/rtl/bpu_recency.v",
    "build/eco/src/rtl/bpu_record.v",
    "build/eco/src/rtl/bpu_regfile_64x64.v",
    "build/eco/src/rtl/bpu_regs.v",
    "build/eco/src/rtl/bpu_reset_sync.v",
    "build/eco/src/rtl/bpu_rotator.v",
    "build/eco/src/rtl/bpu_rotator_stage.v",
    "build/eco/src/rtl/bpu_small_table.v",
    "build/eco/src/rtl/bpu_snapshot.v",
    "build/eco/src/rtl/bpu_sum.v",
    "build/eco/src/rtl/bpu_sync.v",
    "build/eco/src/rtl/bpu_trainer.v",
    "build/eco/src/rtl/bpu_update_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/bpu_ref.sv",
      "build/eco/src/tb/bpu_tb.sv"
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
  "model": "build/eco/src/tb/bpu_ref.sv",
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
