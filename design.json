{
  "top": "bfe_chip",
  "files": [
    "rtl/bfe_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/clock_divider.sv",
    "rtl/clk_rst.sv",
    "rtl/pix_if.sv",
    "rtl/threshold_cdc.sv",
    "rtl/pix_fifo.sv",
    "rtl/run_enc.sv",
    "rtl/labeler_lowest.sv",
    "rtl/labeler_fifo.sv",
    "rtl/labeler_match.sv",
    "rtl/labeler_items.sv",
    "rtl/labeler_union.sv",
    "rtl/labeler_vectors.sv",
    "rtl/labeler_alloc.sv",
    "rtl/labeler_close.sv",
    "rtl/labeler.sv",
    "rtl/moment_gen.sv",
    "rtl/acc_strip.sv",
    "rtl/acc_bank.sv",
    "rtl/feature_mul.sv",
    "rtl/feature_fma.sv",
    "rtl/feature_queue.sv",
    "rtl/feature_seq.sv",
    "rtl/feature_record.sv",
    "rtl/feature_imac.sv",
    "rtl/feature_recip.sv",
    "rtl/feature_fprf.sv",
    "rtl/feature_cordic.sv",
    "rtl/feature.sv",
    "rtl/dsc_if.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/bfe_core.sv",
    "rtl/bfe_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bfe_tb",
    "files": [
      "tb/bfe_tb_pkg.sv",
      "tb/bfe_spi_master.sv",
      "tb/bfe_pixel_source.sv",
      "tb/bfe_dsc_sink.sv",
      "tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=shapes +ready=random +seed=1",
      "+test=port +ready=stalls +seed=2",
      "+test=port +ready=toggle",
      "+test=spi",
      "+test=resets +ready=random +seed=3",
      "+test=sweep +seed=4",
      "+test=sweep_thresh +seed=5",
      "+test=errors",
      "+test=bist +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
