{
  "top": "eolienne_ndc",
  "files": [
    "rtl/ndc_clock_gate.v",
    "rtl/ndc_sync.v",
    "rtl/ndc_reset_sync.v",
    "rtl/ndc_sram_512x32.v",
    "rtl/ndc_sram_256x32.v",
    "rtl/ndc_wave_stage.v",
    "rtl/ndc_ingress.v",
    "rtl/ndc_config.v",
    "rtl/ndc_lane.v",
    "rtl/ndc_window.v",
    "rtl/ndc_dither.v",
    "rtl/ndc_fifo.v",
    "rtl/eolienne_ndc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eolienne_ndc_tb",
    "files": [
      "model/ndc_model.sv",
      "tb/eolienne_ndc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=framing",
      "+test=backpressure",
      "+test=levels",
      "+test=nozzles",
      "+test=reset_core",
      "+test=reset_head",
      "+test=reset_both",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ndc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
