{
  "top": "bsf_top",
  "files": [
    "rtl/bsf_pkg.sv",
    "rtl/bsf_channel.sv",
    "rtl/bsf_channel_regs.sv",
    "rtl/bsf_clock_gate.sv",
    "rtl/bsf_config.sv",
    "rtl/bsf_corner_turn.sv",
    "rtl/bsf_crossbar.sv",
    "rtl/bsf_framer.sv",
    "rtl/bsf_gearbox.sv",
    "rtl/bsf_ingest.sv",
    "rtl/bsf_land.sv",
    "rtl/bsf_link_fifo.sv",
    "rtl/bsf_position.sv",
    "rtl/bsf_resampler.sv",
    "rtl/bsf_reset_sync.sv",
    "rtl/bsf_slice_encoder.sv",
    "rtl/bsf_sram_256x64.sv",
    "rtl/bsf_status.sv",
    "rtl/bsf_sync.sv",
    "rtl/bsf_top.sv",
    "rtl/bsf_window.sv"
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
      "port": "lnk_clk0",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "lnk_clk1",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "lnk_clk2",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "lnk_clk3",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "pos_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "pos_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsf_tb",
    "files": [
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
      "+test=underrun",
      "+test=ports",
      "+test=laps",
      "+test=stops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/bsf_model.py",
  "macros": [
    "fakeram_256x64",
    "bsf_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsf_top/config.mk",
    "sdc": [
      "constraints/bsf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_cycle_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A low-power, high-speed arbitration tree for pixel detector readout (paper), Sections V-B and VI",
      "Hybrid Pixel Readout Architectures at the pixel ASIC level (seminar)"
    ]
  }
}