{
  "top": "skiathos_ssa",
  "files": [
    "build/eco/rtl/ssa_pkg.sv",
    "build/eco/rtl/ssa_sync.sv",
    "build/eco/rtl/ssa_reset_sync.sv",
    "build/eco/rtl/ssa_clock_gate.sv",
    "build/eco/rtl/ssa_sram_2p.sv",
    "build/eco/rtl/ssa_apb_regs.sv",
    "build/eco/rtl/ssa_shot_in.sv",
    "build/eco/rtl/ssa_splitter.sv",
    "build/eco/rtl/ssa_tile_dir.sv",
    "build/eco/rtl/ssa_dispatch.sv",
    "build/eco/rtl/ssa_raster_lane.sv",
    "build/eco/rtl/ssa_bank_arbiter.sv",
    "build/eco/rtl/ssa_crossbar.sv",
    "build/eco/rtl/ssa_bank.sv",
    "build/eco/rtl/ssa_evict.sv",
    "build/eco/rtl/skiathos_ssa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skiathos_ssa_tb",
    "files": [
      "tb/ssa_tb_pkg.sv",
      "tb/skiathos_ssa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=overflow",
      "+test=late",
      "+test=stripes",
      "+test=seams",
      "+test=backpressure",
      "+test=apb",
      "+test=bypass",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updated_words_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power Reduction in VLIW Processor with Compiler Driven Bypass Network"
    ]
  }
}