{
  "top": "pjc_lane",
  "files": [
    "build/eco/src/rtl/pjc_pkg.sv",
    "build/eco/src/rtl/pjc_clock_mux.sv",
    "build/eco/src/rtl/pjc_clock_gate.sv",
    "build/eco/src/rtl/pjc_sync.sv",
    "build/eco/src/rtl/pjc_reset_sync.sv",
    "build/eco/src/rtl/pjc_lane_csa.sv",
    "build/eco/src/rtl/pjc_lane_ctrl.sv",
    "build/eco/src/rtl/pjc_lane_eb.sv",
    "build/eco/src/rtl/pjc_lane_mixer.sv",
    "build/eco/src/rtl/pjc_lane_corr.sv",
    "build/eco/src/rtl/pjc_lane_filter.sv",
    "build/eco/src/rtl/pjc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pjc_lane_tb",
    "files": [
      "build/eco/src/tb/pjc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=filter",
      "+test=wander",
      "+test=wander +duty=45",
      "+test=stepback",
      "+test=reset",
      "+test=enable",
      "+test=ps",
      "+test=idle",
      "+test=relink",
      "+test=early",
      "+test=early_idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pjc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pjc_lane/func.sdc"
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
