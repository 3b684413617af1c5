{
  "top": "jdec",
  "files": [
    "build/eco/src/rtl/jdec_pkg.sv",
    "build/eco/src/rtl/jdec.sv",
    "build/eco/src/rtl/jdec_axi_mgr.sv",
    "build/eco/src/rtl/jdec_bsfe.sv",
    "build/eco/src/rtl/jdec_ccache.sv",
    "build/eco/src/rtl/jdec_ccache_arbiter.sv",
    "build/eco/src/rtl/jdec_ccache_drain.sv",
    "build/eco/src/rtl/jdec_ccache_fill.sv",
    "build/eco/src/rtl/jdec_ccache_group.sv",
    "build/eco/src/rtl/jdec_ccache_seq.sv",
    "build/eco/src/rtl/jdec_clock_gate.sv",
    "build/eco/src/rtl/jdec_clock_mux.sv",
    "build/eco/src/rtl/jdec_csr.sv",
    "build/eco/src/rtl/jdec_csr_huff.sv",
    "build/eco/src/rtl/jdec_dequant.sv",
    "build/eco/src/rtl/jdec_entropy.sv",
    "build/eco/src/rtl/jdec_entropy_lookup.sv",
    "build/eco/src/rtl/jdec_entropy_wreg.sv",
    "build/eco/src/rtl/jdec_idct.sv",
    "build/eco/src/rtl/jdec_idct_pass.sv",
    "build/eco/src/rtl/jdec_mcubuf.sv",
    "build/eco/src/rtl/jdec_regport.sv",
    "build/eco/src/rtl/jdec_sram_128x64.sv",
    "build/eco/src/rtl/jdec_sram_256x32.sv",
    "build/eco/src/rtl/jdec_sram_256x64.sv",
    "build/eco/src/rtl/jdec_sram_32x46.sv",
    "build/eco/src/rtl/jdec_sync.sv",
    "build/eco/src/rtl/jdec_upsample.sv",
    "build/eco/src/rtl/jdec_upsample_chroma.sv",
    "build/eco/src/rtl/jdec_upsample_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "m_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jdec_tb",
    "files": [
      "build/eco/src/tb/jdec_tb_axi_memory.sv",
      "build/eco/src/tb/jdec_tb_stream_driver.sv",
      "build/eco/src/tb/jdec_tb_register_driver.sv",
      "build/eco/src/tb/jdec_tb_pixel_monitor.sv",
      "build/eco/src/tb/jdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=restarts",
      "+test=errors",
      "+test=core_reset",
      "+test=register_reset",
      "+test=reset_edges",
      "+test=padding",
      "+test=back_to_back",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
