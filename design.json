{
  "top": "firetail_rge",
  "files": [
    "rtl/ft_clock_gate.sv",
    "rtl/ft_sync2.sv",
    "rtl/ft_reset_sync.sv",
    "rtl/ft_sram_1p.sv",
    "rtl/ft_sram_2p.sv",
    "rtl/ft_regport.sv",
    "rtl/ft_config.sv",
    "rtl/ft_capture.sv",
    "rtl/ft_sequencer.sv",
    "rtl/ft_prefix_add.sv",
    "rtl/ft_accumulator.sv",
    "rtl/ft_lane.sv",
    "rtl/ft_bank.sv",
    "rtl/ft_power.sv",
    "rtl/ft_detector.sv",
    "rtl/ft_recorr_engine.sv",
    "rtl/ft_cordic.sv",
    "rtl/ft_divider.sv",
    "rtl/ft_log_power.sv",
    "rtl/ft_record_fifo.sv",
    "rtl/ft_estimator.sv",
    "rtl/firetail_rge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "firetail_rge_tb",
    "files": [
      "tb/firetail_rge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overrun",
      "+test=short",
      "+test=config",
      "+test=edges",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_access",
      "+test=slow",
      "+test=datapath",
      "+test=random +seed=1",
      "+test=random_reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/firetail_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/firetail_rge.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles_x_lane_hyps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
