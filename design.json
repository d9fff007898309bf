{
  "top": "lnk_top",
  "files": [
    "rtl/common/lnk_pkg.sv",
    "rtl/common/lnk_sync.sv",
    "rtl/common/lnk_reset_sync.sv",
    "rtl/common/lnk_icg.sv",
    "rtl/common/lnk_ram_64x256.sv",
    "rtl/common/lnk_ram_256x64.sv",
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx0",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx1",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx2",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx3",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx4",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx5",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx6",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "clk_rx7",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lnk_tb",
    "files": [
      "tb/lnk_tb_pkg.sv",
      "tb/lnk_tb_channel.sv",
      "tb/lnk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=queues +seed=3",
      "+test=dictionary +seed=4",
      "+test=init +seed=5",
      "+test=reset_link +seed=6",
      "+test=reset_rx +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_all +seed=9 +verilator+rand+reset+2",
      "+test=ppm +seed=10",
      "+test=stress +seed=12",
      "+test=directed +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lnk_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "lnk_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lnk_top/config.mk",
    "sdc": [
      "constraints/lnk_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
