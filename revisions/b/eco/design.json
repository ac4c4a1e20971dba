{
  "top": "shannon_dds",
  "files": [
    "build/revb/src/rtl/interp_coef_pkg.sv",
    "build/revb/src/rtl/adc_capture.sv",
    "build/revb/src/rtl/async_fifo.sv",
    "build/revb/src/rtl/bist_ctrl.sv",
    "build/revb/src/rtl/clock_forward.sv",
    "build/revb/src/rtl/clock_gate.sv",
    "build/revb/src/rtl/clock_mux.sv",
    "build/revb/src/rtl/dds_core.sv",
    "build/revb/src/rtl/fifo_reader.sv",
    "build/revb/src/rtl/hop_unit.sv",
    "build/revb/src/rtl/log_interp.sv",
    "build/revb/src/rtl/mod_depth.sv",
    "build/revb/src/rtl/mod_osc.sv",
    "build/revb/src/rtl/output_stage.sv",
    "build/revb/src/rtl/phase_to_amp.sv",
    "build/revb/src/rtl/phase_unit.sv",
    "build/revb/src/rtl/polyphase_interp.sv",
    "build/revb/src/rtl/reg_file.sv",
    "build/revb/src/rtl/reset_sync.sv",
    "build/revb/src/rtl/shannon_dds.sv",
    "build/revb/src/rtl/spi_reset_latch.sv",
    "build/revb/src/rtl/spi_slave.sv",
    "build/revb/src/rtl/sram_1024x16.sv",
    "build/revb/src/rtl/sram_1024x32.sv",
    "build/revb/src/rtl/sram_256x32.sv",
    "build/revb/src/rtl/sram_256x48.sv",
    "build/revb/src/rtl/sweep_unit.sv",
    "build/revb/src/rtl/synchronizer.sv"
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
      "build/revb/src/tb/dds_model.sv",
      "build/revb/src/tb/shannon_dds_tb.sv"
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
      "+test=testmode",
      "+test=trigpol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revb/src/tb/dds_model.sv",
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
