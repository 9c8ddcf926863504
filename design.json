{
  "top": "mcc_top",
  "files": [
    "rtl/mcc_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_retime.sv",
    "rtl/delay_line.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/halfband_interpolator.sv",
    "rtl/nco.sv",
    "rtl/complex_mixer.sv",
    "rtl/channel_control.sv",
    "rtl/mcc_channel.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress_demux.sv",
    "rtl/combiner.sv",
    "rtl/timing_estimator.sv",
    "rtl/loop_filter.sv",
    "rtl/axil_regfile.sv",
    "rtl/config_transfer.sv",
    "rtl/mcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcc_tb",
    "files": [
      "tb/mcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset +then=backoff_core_reset",
      "+test=cfg_reset +then=backoff_cfg_reset",
      "+test=marker +then=boundary_target,marker_spacing",
      "+test=loop +then=loop_pause",
      "+test=reference +then=boundary_pulse,ref_window_zero,ref_window_edges",
      "+test=delay_sweep +then=mu_ramp",
      "+test=rotation +then=backoff_steps,relock_marker",
      "+test=clip +then=backoff_clip",
      "+test=axi +then=backoff_register",
      "+test=full_scale +then=backoff_ties"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "mcc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcc_top/config.mk",
    "sdc": [
      "constraints/mcc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_samples_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
