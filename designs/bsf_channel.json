{
  "top": "bsf_channel",
  "files": [
    "rtl/bsf_pkg.sv",
    "rtl/bsf_sync.sv",
    "rtl/bsf_reset_sync.sv",
    "rtl/bsf_clock_gate.sv",
    "rtl/bsf_land.sv",
    "rtl/bsf_resampler.sv",
    "rtl/bsf_gearbox.sv",
    "rtl/bsf_corner_turn.sv",
    "rtl/bsf_crossbar.sv",
    "rtl/bsf_slice_encoder.sv",
    "rtl/bsf_framer.sv",
    "rtl/bsf_link_fifo.sv",
    "rtl/bsf_channel_regs.sv",
    "rtl/bsf_channel.sv"
  ],
  "inc": [],
  "defines": {
    "BSF_COLUMNS": 16
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsf_tb",
    "files": [
      "rtl/bsf_config.sv",
      "rtl/bsf_ingest.sv",
      "rtl/bsf_position.sv",
      "rtl/bsf_sram_256x64.sv",
      "rtl/bsf_status.sv",
      "rtl/bsf_top.sv",
      "rtl/bsf_window.sv",
      "tb/bsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=seams",
      "+test=settings",
      "+test=resets_core",
      "+test=resets_link",
      "+test=status",
      "+test=stripe",
      "+test=stops"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsf_channel/config.mk",
    "sdc": [
      "constraints/bsf_channel.func.sdc"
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
