{
  "top": "rxdsp_top",
  "files": [
    "build/eco2/src/rtl/common/*.v",
    "build/eco2/src/rtl/lane/*.v",
    "build/eco2/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rxclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "txclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "smp_a",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "smp_b",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "smp_c",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "smp_d",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_rxclk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_txclk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_c_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp_d_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "build/eco2/src/model/*.sv",
      "build/eco2/src/tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=slew",
      "+test=deskew",
      "+test=reset_smp",
      "+test=reset_domains",
      "+test=reset_all +seed=2",
      "+test=apb",
      "+test=dither",
      "+test=fill +seed=3",
      "+test=restart_limits",
      "+test=reset_txclk_traffic",
      "+test=reset_minimum"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/*.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "rxdsp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxdsp_top/setup.tcl",
    "sdc": [
      "constraints/rxdsp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
