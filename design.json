{
  "top": "galah_cabac",
  "files": [
    "rtl/galah_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_ctx_bank.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/stream_frontend.sv",
    "rtl/neighbor_syntax.sv",
    "rtl/syntax_parser.sv",
    "rtl/arith_decoder.sv",
    "rtl/context_store.sv",
    "rtl/dequant.sv",
    "rtl/inverse_transform.sv",
    "rtl/neighbor_lines.sv",
    "rtl/recon_add_clip.sv",
    "rtl/intra_predictor.sv",
    "rtl/sample_output.sv",
    "rtl/dma_pipeline.sv",
    "rtl/mbist_controller.sv",
    "rtl/galah_cabac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galah_cabac_tb",
    "files": [
      "tb/galah_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=modes",
      "+test=slices",
      "+test=config",
      "+test=errors",
      "+test=bist",
      "+test=review",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=core_reset_stall +seed=5",
      "+test=fab_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decode.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
