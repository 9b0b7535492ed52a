{
  "top": "rxdsp_lane",
  "files": [
    "build/eco2/src/rtl/common/*.v",
    "build/eco2/src/rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rxclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "txclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rxclk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_txclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "build/eco2/src/rtl/top/*.v",
      "build/eco2/src/model/*.sv",
      "build/eco2/src/tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_a",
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
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxdsp_lane/setup.tcl",
    "sdc": [
      "constraints/rxdsp_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
