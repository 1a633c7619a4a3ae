{
  "top": "cle_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cle_tb",
    "files": [
      "rtl/top/*.v",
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
    "instance": "dut.u_slice0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cle_slice.func.sdc",
      "constraints/cle_slice.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
