{
  "top": "huambo_rbf",
  "files": [
    "build/eco/ctx_clear/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "huambo_rbf_tb",
    "files": [
      "build/eco/ctx_clear/src/tb/huambo_tb_eig_checker.sv",
      "build/eco/ctx_clear/src/tb/huambo_tb_ring_checker.sv",
      "build/eco/ctx_clear/src/tb/huambo_tb_ring_node.sv",
      "build/eco/ctx_clear/src/tb/huambo_tb_ctx_clear.sv",
      "build/eco/ctx_clear/src/tb/huambo_rbf_tb.sv",
      "models/ICGx1_ASAP7_75t_R.v",
      "models/fakeram_256x64.v",
      "models/fakeram7_256x32.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=repeat +clear=1",
      "+test=tags +clear=1",
      "+test=stalls +seed=3",
      "+test=coef +clear=1",
      "+test=ring +clear=1",
      "+test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +clear=1",
      "+test=reset_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +clear=1",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +clear=1",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/ctx_clear/src/model/huambo.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/huambo_rbf_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
