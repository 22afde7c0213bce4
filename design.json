{
  "top": "dsr_chip",
  "files": [
    "rtl/dsr_sync.sv",
    "rtl/dsr_clock_mux.sv",
    "rtl/dsr_clock_gate.sv",
    "rtl/dsr_delay_line.sv",
    "rtl/dsr_clock_ctrl.sv",
    "rtl/dsr_reset_sync.sv",
    "rtl/dsr_sram_1024x64.sv",
    "rtl/dsr_sram_512x64.sv",
    "rtl/dsr_sram_512x16.sv",
    "rtl/dsr_spi.sv",
    "rtl/dsr_regs.sv",
    "rtl/dsr_mbist.sv",
    "rtl/dsr_video_in.sv",
    "rtl/dsr_line_port.sv",
    "rtl/dsr_window.sv",
    "rtl/dsr_analyzer.sv",
    "rtl/dsr_tile_accum.sv",
    "rtl/dsr_classifier.sv",
    "rtl/dsr_coef_table.sv",
    "rtl/dsr_filter.sv",
    "rtl/dsr_edge.sv",
    "rtl/dsr_rescreen.sv",
    "rtl/dsr_video_out.sv",
    "rtl/dsr_core.sv",
    "rtl/dsr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vin_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "tclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dsr_tb",
    "files": [
      "tb/dsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=screens",
      "+test=lines",
      "+test=pages",
      "+test=errors",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=coef",
      "+test=queue",
      "+test=shortpages",
      "+test=probe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dsr_chip.common.sdc",
      "constraints/dsr_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpixel_s",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Power Sign-Magnitude FFT Design for FMCW Radar Signal Processing",
      "Pseudo-Floating Point MAC Units for Programmable High Performance QMF Banks"
    ]
  }
}
