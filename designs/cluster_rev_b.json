{
  "top": "cmp_cluster",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/cluster/cl_axis_in.sv",
    "rtl/cluster/cl_csr.sv",
    "rtl/cluster/cl_distrib.sv",
    "rtl/cluster/cl_emit.sv",
    "rtl/cluster/cl_pagebuf.sv",
    "build/rev_b/rtl/cl_regport.sv",
    "rtl/cluster/cl_stage.sv",
    "rtl/cluster/cl_verdict.sv",
    "rtl/cluster/cmp_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmp_cluster_tb",
    "files": [
      "tb/token_decoder.sv",
      "build/rev_b/tb/cmp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "cmp_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
