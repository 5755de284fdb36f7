{
  "top": "tq_top",
  "files": [
    "rtl/tq_reset_sync.v",
    "rtl/tq_reset_pipe.v",
    "rtl/tq_clock_gate.v",
    "rtl/tq_sram_64x256.v",
    "rtl/tq_rf_128x64.v",
    "rtl/tq_fifo.v",
    "rtl/tq_config.v",
    "rtl/tq_ingress.v",
    "rtl/tq_ccp.v",
    "rtl/tq_xform_coef.v",
    "rtl/tq_xform_tree.v",
    "rtl/tq_xform_core.v",
    "rtl/tq_xform_row.v",
    "rtl/tq_transpose.v",
    "rtl/tq_xform_col.v",
    "rtl/tq_coef_tiles.v",
    "rtl/tq_rdoq.v",
    "rtl/tq_egress.v",
    "rtl/tq_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tq_tb",
    "files": [
      "tb/tq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes +seed=1",
      "+test=config +seed=2",
      "+test=dense +seed=3",
      "+test=malformed +seed=4",
      "+test=reset_mid +seed=5",
      "+test=reset_min +seed=6",
      "+test=ahead +seed=7",
      "+test=ahead_between +seed=10",
      "+test=ahead_limit +seed=8",
      "+test=rules +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tq_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
