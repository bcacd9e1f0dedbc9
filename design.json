{
  "top": "pjc_top",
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
    "build/eco/src/rtl/pjc_lane.sv",
    "build/eco/src/rtl/pjc_est_sum.sv",
    "build/eco/src/rtl/pjc_est_lowpass.sv",
    "build/eco/src/rtl/pjc_est_cordic_stage.sv",
    "build/eco/src/rtl/pjc_est_cordic.sv",
    "build/eco/src/rtl/pjc_est_track.sv",
    "build/eco/src/rtl/pjc_est_scale.sv",
    "build/eco/src/rtl/pjc_estimator.sv",
    "build/eco/src/rtl/pjc_regfile.sv",
    "build/eco/src/rtl/pjc_sequencer.sv",
    "build/eco/src/rtl/pjc_deskew.sv",
    "build/eco/src/rtl/pjc_dm_ctrl.sv",
    "build/eco/src/rtl/pjc_dm_ram.sv",
    "build/eco/src/rtl/pjc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk7",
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
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pjc_tb",
    "files": [
      "build/eco/src/tb/fakeregfile_128x64.sv",
      "build/eco/src/tb/pjc_tb_axi_master.sv",
      "build/eco/src/tb/pjc_tb_lane_driver.sv",
      "build/eco/src/tb/pjc_tb_scoreboard.sv",
      "build/eco/src/tb/pjc_tb.sv"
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
      "+test=tone",
      "+test=lp0",
      "+test=lp5",
      "+test=trim",
      "+test=nocorrect",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min",
      "+test=regs",
      "+test=deskew"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pjc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pjc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pjc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
