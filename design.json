{
  "top": "fowler_dnr",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_csr.sv",
    "rtl/dnr_expand.sv",
    "rtl/dnr_fine_window.sv",
    "rtl/dnr_lap_delay.sv",
    "rtl/dnr_laplacian.sv",
    "rtl/dnr_level_window.sv",
    "rtl/dnr_normalize.sv",
    "rtl/dnr_position.sv",
    "rtl/dnr_range_filter.sv",
    "rtl/dnr_recip_table.sv",
    "rtl/dnr_reconstruct.sv",
    "rtl/dnr_reduce.sv",
    "rtl/dnr_remosaic.sv",
    "rtl/dnr_sram_128x64.sv",
    "rtl/dnr_sram_256x128.sv",
    "rtl/dnr_sram_256x32.sv",
    "rtl/dnr_sram_256x64.sv",
    "rtl/dnr_stream_in.sv",
    "rtl/dnr_stream_out.sv",
    "rtl/dnr_weight_unit.sv",
    "rtl/dnr_white_plane.sv",
    "rtl/fowler_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fowler_dnr_tb",
    "files": [
      "tb/fowler_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=widths,gaps",
      "+test=small,saturate,narrow",
      "+test=tall",
      "+test=errors,strays",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=registers",
      "+test=patterns,waiting",
      "+test=concurrent"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fowler_dnr.sdc"
    ]
  },
  "goal": {
    "figure": "input_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
