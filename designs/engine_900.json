{
  "top": "cmp_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmp_cluster_tb",
    "files": [
      "rtl/cluster/*.sv",
      "tb/token_decoder.sv",
      "tb/cmp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=inject +seed=3",
      "+test=silence +seed=4",
      "+test=framing +seed=5",
      "+test=storeall +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=reset_min +seed=9",
      "+test=reset_min +seed=10",
      "+test=reset_min +seed=11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/keelback.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/engine_func_900.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
