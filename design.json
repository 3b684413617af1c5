{
  "top": "jdec",
  "files": [
    "rtl/jdec_pkg.sv",
    "rtl/jdec.sv",
    "rtl/jdec_axi_mgr.sv",
    "rtl/jdec_bsfe.sv",
    "rtl/jdec_ccache.sv",
    "rtl/jdec_ccache_arbiter.sv",
    "rtl/jdec_ccache_drain.sv",
    "rtl/jdec_ccache_fill.sv",
    "rtl/jdec_ccache_group.sv",
    "rtl/jdec_ccache_seq.sv",
    "rtl/jdec_clock_gate.sv",
    "rtl/jdec_clock_mux.sv",
    "rtl/jdec_csr.sv",
    "rtl/jdec_csr_huff.sv",
    "rtl/jdec_dequant.sv",
    "rtl/jdec_entropy.sv",
    "rtl/jdec_entropy_lookup.sv",
    "rtl/jdec_entropy_wreg.sv",
    "rtl/jdec_idct.sv",
    "rtl/jdec_idct_pass.sv",
    "rtl/jdec_mcubuf.sv",
    "rtl/jdec_regport.sv",
    "rtl/jdec_sram_128x64.sv",
    "rtl/jdec_sram_256x32.sv",
    "rtl/jdec_sram_256x64.sv",
    "rtl/jdec_sram_32x46.sv",
    "rtl/jdec_sync.sv",
    "rtl/jdec_upsample.sv",
    "rtl/jdec_upsample_chroma.sv",
    "rtl/jdec_upsample_filter.sv"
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
      "tb/jdec_tb_axi_memory.sv",
      "tb/jdec_tb_stream_driver.sv",
      "tb/jdec_tb_register_driver.sv",
      "tb/jdec_tb_pixel_monitor.sv",
      "tb/jdec_tb.sv"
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
