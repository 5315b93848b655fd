{
  "top": "cerredo_cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_coef_pkg.sv",
    "rtl/cfr_buffer_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_sram_sp.sv",
    "rtl/cfr_sram_tp.sv",
    "rtl/cfr_constant_sum.sv",
    "rtl/cfr_interpolator.sv",
    "rtl/cfr_decimator.sv",
    "rtl/cfr_correction.sv",
    "rtl/cfr_engine_channel.sv",
    "rtl/cfr_band_sum.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_clip_error.sv",
    "rtl/cfr_composite_history.sv",
    "rtl/cfr_clip_count.sv",
    "rtl/cfr_composite.sv",
    "rtl/cfr_engine.sv",
    "rtl/cfr_west_link.sv",
    "rtl/cfr_fill.sv",
    "rtl/cfr_band_channel.sv",
    "rtl/cfr_buffers.sv",
    "rtl/cfr_set_queue.sv",
    "rtl/cfr_set_control.sv",
    "rtl/cfr_engine_control.sv",
    "rtl/cfr_drain_control.sv",
    "rtl/cfr_output_fifo.sv",
    "rtl/cfr_dac_link.sv",
    "rtl/cfr_revision.sv",
    "rtl/cfr_registers.sv",
    "rtl/cfr_settings_receiver.sv",
    "rtl/cerredo_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "clk_dac",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cerredo_cfr_tb",
    "files": [
      "build/bench/cerredo_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_dac",
      "+test=reset_reg",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=fullscale",
      "+test=seampeak",
      "+test=gap",
      "+test=deadlock",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cerredo_cfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "composite_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
