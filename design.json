{
  "top": "magelang_scr",
  "files": [
    "rtl/scr_sync.sv",
    "rtl/scr_icg.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_soft_reset.sv",
    "rtl/scr_pulse_sync.sv",
    "rtl/scr_event_gate.sv",
    "rtl/scr_clock_ctrl.sv",
    "rtl/scr_sram_hist_macro.sv",
    "rtl/scr_sram_hist.sv",
    "rtl/scr_sram_prof.sv",
    "rtl/scr_ingress.sv",
    "rtl/scr_window_shift.sv",
    "rtl/scr_first_photon.sv",
    "rtl/scr_hist_rmw.sv",
    "rtl/scr_header_buf.sv",
    "rtl/scr_hist_readout.sv",
    "rtl/scr_hist_ctrl.sv",
    "rtl/scr_hist_path.sv",
    "rtl/scr_trk_window_file.sv",
    "rtl/scr_trk_prof_lane.sv",
    "rtl/scr_trk_adder_tree.sv",
    "rtl/scr_trk_divider.sv",
    "rtl/scr_tracker.sv",
    "rtl/scr_ro_fifo.sv",
    "rtl/scr_ro_stream.sv",
    "rtl/scr_ahb_regs.sv",
    "rtl/magelang_scr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hist",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ro",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_hist_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "magelang_scr_tb",
    "files": [
      "model/scr_model_pkg.sv",
      "tb/scr_scoreboard_pkg.sv",
      "tb/scr_scene_pkg.sv",
      "tb/magelang_scr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=stop_restart +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=resets +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=registers +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=window +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=saturation +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=overrun +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=shortshots +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=commit +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=random +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=stop_irq +ro_period_ns=11.111 +ahb_period_ns=20.0",
      "+test=shot_overrun +ro_period_ns=11.111 +ahb_period_ns=20.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/scr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shots_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
