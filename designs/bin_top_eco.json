{
  "top": "bin_top",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/tile_input.sv",
    "rtl/tile_setup.sv",
    "rtl/tile_stepper.sv",
    "rtl/tile_evaluators.sv",
    "rtl/tile_mask.sv",
    "rtl/tile_encoder.sv",
    "rtl/tile_packer.sv",
    "rtl/bin_tile.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_test_mux.sv",
    "rtl/bin_wbuf_ram.sv",
    "rtl/bin_ptr_ram.sv",
    "rtl/bin_resets.sv",
    "rtl/bin_input.sv",
    "rtl/bin_distributor.sv",
    "rtl/bin_return.sv",
    "rtl/bin_wbuf.sv",
    "build/eco/src/rtl/bin_lists.sv",
    "rtl/bin_drainer_reader.sv",
    "rtl/bin_drainer_slice.sv",
    "rtl/bin_drainer_stage.sv",
    "build/eco/src/rtl/bin_drainer_issue.sv",
    "build/eco/src/rtl/bin_drainer_control.sv",
    "build/eco/src/rtl/bin_drainer.sv",
    "rtl/bin_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "axi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bin_tb",
    "files": [
      "build/eco/src/tb/bin_probe_pkg.sv",
      "build/eco/src/tb/bin_tb_pkg.sv",
      "build/eco/src/tb/bin_ref_pkg.sv",
      "build/eco/src/tb/bin_axi_l2.sv",
      "build/eco/src/tb/bin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained,drain",
      "+test=latency",
      "+test=virus",
      "+test=mixed",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=end_after_full",
      "+test=pool_change",
      "+test=collision",
      "+test=overflow,pool_exact,pool_empty,pool_overflow,no_chunk,pool_wrap",
      "+test=axi_error",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/bin_ref_pkg.sv",
  "macros": [
    "bin_tile",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bin_top.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_cycles_per_kbin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
