{
  "top": "shannon_dds",
  "files": [
    "rtl/interp_coef_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_ctrl.sv",
    "rtl/clock_forward.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dds_core.sv",
    "rtl/fifo_reader.sv",
    "rtl/hop_unit.sv",
    "rtl/log_interp.sv",
    "rtl/mod_depth.sv",
    "rtl/mod_osc.sv",
    "rtl/output_stage.sv",
    "rtl/phase_to_amp.sv",
    "rtl/phase_unit.sv",
    "rtl/polyphase_interp.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/shannon_dds.sv",
    "rtl/spi_reset_latch.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x16.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sweep_unit.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shannon_dds_tb",
    "files": [
      "tb/dds_model.sv",
      "tb/shannon_dds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=linear",
      "+test=log",
      "+test=hop",
      "+test=modint",
      "+test=modext",
      "+test=spi",
      "+test=resets",
      "+test=slip",
      "+test=bist",
      "+test=workload",
      "+test=trigpol",
      "+test=live"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dds_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
