{
  "top": "cle_top",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "defines": {
    "CLE_MACS_PER_SLICE": 3
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "clk_sym",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_ring",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sym_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cle_tb",
    "files": [
      "tb/cle_model.sv",
      "tb/cle_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "defines": {
      "CLE_MACS_PER_SLICE": 3
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ops",
      "+test=reset_core",
      "+test=reset_sym",
      "+test=reset_ring",
      "+test=fifo_full",
      "+test=despread",
      "+test=window",
      "+test=hazard",
      "+test=rules",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cle_model.sv",
  "macros": [
    "cle_slice",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cle_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
