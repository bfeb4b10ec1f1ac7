{
  "top": "rcw",
  "files": [
    "rtl/rcw_pkg.sv",
    "rtl/rcw_sync.sv",
    "rtl/rcw_reset_sync.sv",
    "rtl/rcw_clock_gate.sv",
    "rtl/rcw_sram_256x128.sv",
    "rtl/rcw_sram_256x34.sv",
    "rtl/rcw_retile_fifo.sv",
    "rtl/rcw_filter_coef.sv",
    "rtl/rcw_filter_lane.sv",
    "rtl/rcw_vscale_lines.sv",
    "rtl/rcw_ring.sv",
    "rtl/rcw_config.sv",
    "rtl/rcw_input.sv",
    "rtl/rcw_compress.sv",
    "rtl/rcw_axi_master.sv",
    "rtl/rcw_ref_wr.sv",
    "rtl/rcw_hscale.sv",
    "rtl/rcw_vscale.sv",
    "rtl/rcw_retile.sv",
    "rtl/rcw_dsp_wr.sv",
    "rtl/rcw_track.sv",
    "rtl/rcw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcw_tb",
    "files": [
      "tb/rcw_tb_axi_slave.sv",
      "tb/rcw_tb_backend.sv",
      "tb/rcw_tb_ring.sv",
      "tb/rcw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ratio1",
      "+test=phases",
      "+test=edges",
      "+test=backpressure",
      "+test=two_pictures",
      "+test=reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=packer",
      "+test=empty_flush",
      "+test=tall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}