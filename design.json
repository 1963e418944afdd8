{
  "top": "foreshore_pbr",
  "files": [
    "rtl/pbr_pkg.sv",
    "rtl/foreshore_pbr.sv",
    "rtl/pbr_ahb_slave.sv",
    "rtl/pbr_checker.sv",
    "rtl/pbr_clock_gate.sv",
    "rtl/pbr_ifft.sv",
    "rtl/pbr_ifft_butterfly.sv",
    "rtl/pbr_ifft_power.sv",
    "rtl/pbr_intake.sv",
    "rtl/pbr_lane.sv",
    "rtl/pbr_music.sv",
    "rtl/pbr_music_column.sv",
    "rtl/pbr_music_cov.sv",
    "rtl/pbr_music_isqrt.sv",
    "rtl/pbr_music_qstore.sv",
    "rtl/pbr_music_recip.sv",
    "rtl/pbr_music_rq.sv",
    "rtl/pbr_music_scan.sv",
    "rtl/pbr_music_tree.sv",
    "rtl/pbr_phase_rom.sv",
    "rtl/pbr_reg_bridge.sv",
    "rtl/pbr_regs.sv",
    "rtl/pbr_reset_sync.sv",
    "rtl/pbr_result.sv",
    "rtl/pbr_sram_1024x8.sv",
    "rtl/pbr_sram_256x32.sv",
    "rtl/pbr_sram_512x32.sv",
    "rtl/pbr_sync.sv",
    "rtl/pbr_tone_fifo.sv",
    "rtl/pbr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eng_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "mdm_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "eng_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "mdm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foreshore_pbr_tb",
    "files": [
      "tb/pbr_tb_pkg.sv",
      "tb/foreshore_pbr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=case +case=hop_order",
      "+test=case +case=channels",
      "+test=case +case=attacks",
      "+test=case +case=aborts",
      "+test=slots +case=slots",
      "+test=backpressure +case=slope",
      "+test=host",
      "+test=reset_eng +verilator+rand+reset+2",
      "+test=reset_ahb +verilator+rand+reset+2",
      "+test=reset_mdm +verilator+rand+reset+2",
      "+test=reset_all +case=rank_one,clean_path +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pbr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/foreshore_pbr_func.sdc",
      "constraints/foreshore_pbr_exceptions.sdc"
    ]
  },
  "goal": {
    "figure": "procedure_cycles_to_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
