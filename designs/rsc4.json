{
  "top": "rsc",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_rst_sync.sv",
    "rtl/rsc_cross_reset.sv",
    "rtl/rsc_clk_mux.sv",
    "rtl/rsc_clk_gate.sv",
    "rtl/rsc_sram_sp.sv",
    "rtl/rsc_sram_2c.sv",
    "rtl/rsc_flop_fifo.sv",
    "rtl/rsc_wr_cdc.sv",
    "rtl/rsc_cfg_cdc.sv",
    "rtl/rsc_regs.sv",
    "rtl/rsc_rx_parse.sv",
    "rtl/rsc_seg_check.sv",
    "rtl/rsc_flush.sv",
    "rtl/rsc_ctx.sv",
    "rtl/rsc_packer.sv",
    "rtl/rsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "dma_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsc_tb",
    "files": [
      "tb/rsc_frame_pkg.sv",
      "tb/rsc_model.sv",
      "tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flows",
      "+test=closes",
      "+test=pass",
      "+test=errors",
      "+test=backpressure",
      "+test=resets",
      "+test=regs",
      "+test=reset_min +seed=1 +seeds=2",
      "+test=smallseg",
      "+test=timeouts",
      "+test=older_sweep +seed=30 +sweep_seed=30"
    ],
    "defines": {
      "RSC_FOUR_WAYS": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "tb/rsc_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "RSC_FOUR_WAYS": "1"
  }
}
