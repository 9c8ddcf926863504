{
  "top": "mcc_channel",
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
    "rtl/mcc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcc_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/ingress_demux.sv",
      "rtl/combiner.sv",
      "rtl/timing_estimator.sv",
      "rtl/loop_filter.sv",
      "rtl/axil_regfile.sv",
      "rtl/config_transfer.sv",
      "rtl/mcc_top.sv",
      "tb/mcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=marker",
      "+test=loop",
      "+test=reference",
      "+test=delay_sweep",
      "+test=rotation",
      "+test=clip",
      "+test=axi",
      "+test=full_scale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mcc_channel/config.mk",
    "sdc": [
      "constraints/mcc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
