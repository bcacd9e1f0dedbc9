{
  "top": "pjc_top",
  "files": [
    "rtl/pjc_pkg.sv",
    "rtl/pjc_clock_mux.sv",
    "rtl/pjc_clock_gate.sv",
    "rtl/pjc_sync.sv",
    "rtl/pjc_reset_sync.sv",
    "rtl/pjc_lane_csa.sv",
    "rtl/pjc_lane_ctrl.sv",
    "rtl/pjc_lane_eb.sv",
    "rtl/pjc_lane_mixer.sv",
    "rtl/pjc_lane_corr.sv",
    "rtl/pjc_lane_filter.sv",
    "rtl/pjc_lane.sv",
    "rtl/pjc_est_sum.sv",
    "rtl/pjc_est_lowpass.sv",
    "rtl/pjc_est_cordic_stage.sv",
    "rtl/pjc_est_cordic.sv",
    "rtl/pjc_est_track.sv",
    "rtl/pjc_est_scale.sv",
    "rtl/pjc_estimator.sv",
    "rtl/pjc_regfile.sv",
    "rtl/pjc_sequencer.sv",
    "rtl/pjc_deskew.sv",
    "rtl/pjc_dm_ctrl.sv",
    "rtl/pjc_dm_ram.sv",
    "rtl/pjc_top.sv"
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
      "tb/fakeregfile_128x64.sv",
      "tb/pjc_tb_axi_master.sv",
      "tb/pjc_tb_lane_driver.sv",
      "tb/pjc_tb_scoreboard.sv",
      "tb/pjc_tb.sv"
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
  "model": "model/pjc_model.py",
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
