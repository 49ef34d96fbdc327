{
  "top": "tae_head",
  "files": [
    "rtl/common/tae_sram_256x128.sv",
    "rtl/common/tae_clock_gate.sv",
    "rtl/head/head_ctrl.sv",
    "rtl/head/head_load.sv",
    "rtl/head/head_out.sv",
    "rtl/head/head_qslot.sv",
    "rtl/head/score_unit.sv",
    "rtl/head/softmax_unit.sv",
    "rtl/head/tae_head.sv",
    "rtl/head/value_acc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tae_tb",
    "files": [
      "rtl/common/tae_clock_mux.sv",
      "rtl/common/tae_sync.sv",
      "rtl/common/tae_reset_sync.sv",
      "rtl/top/bias_ingress.sv",
      "rtl/top/bias_store.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/load_ingress.sv",
      "rtl/top/reg_node.sv",
      "rtl/top/result_merge.sv",
      "rtl/top/tae_top.sv",
      "tb/tae_tb_pkg.sv",
      "tb/tae_ring_master.sv",
      "tb/tae_scoreboard.sv",
      "tb/tae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=ending",
      "+test=mixed",
      "+test=random +seed=2",
      "+test=random +seed=7",
      "+test=slow_sink",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=gates",
      "+test=workload",
      "+test=vectors"
    ],
    "instance": "dut.u_head0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tae_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tae_head/config.mk",
    "sdc": [
      "constraints/tae_head.sdc"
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
