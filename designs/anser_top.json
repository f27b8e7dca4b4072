{
  "top": "anser_top",
  "files": [
    "rtl/common/anser_pkg.sv",
    "rtl/common/anser_clock_gate.sv",
    "rtl/common/anser_ram_256x128.sv",
    "rtl/common/anser_ram_256x64.sv",
    "rtl/common/anser_reset_sync.sv",
    "rtl/common/anser_rf_128x64.sv",
    "rtl/common/anser_rf_64x64.sv",
    "rtl/common/anser_sync.sv",
    "rtl/slice/anser_slice.sv",
    "rtl/slice/anser_slice_chooser.sv",
    "rtl/slice/anser_slice_coder.sv",
    "rtl/slice/anser_slice_compressed_buffer.sv",
    "rtl/slice/anser_slice_egress.sv",
    "rtl/slice/anser_slice_feedthrough.sv",
    "rtl/slice/anser_slice_ingress.sv",
    "rtl/slice/anser_slice_packer.sv",
    "rtl/slice/anser_slice_predictor.sv",
    "rtl/slice/anser_slice_raw_buffer.sv",
    "rtl/top/anser_clock_reset.sv",
    "rtl/top/anser_collector.sv",
    "rtl/top/anser_dispatcher.sv",
    "rtl/top/anser_l2_ingress.sv",
    "rtl/top/anser_md_bank.sv",
    "rtl/top/anser_md_cache.sv",
    "rtl/top/anser_order_queue.sv",
    "rtl/top/anser_reg_ahb.sv",
    "rtl/top/anser_reg_core.sv",
    "rtl/top/anser_regs.sv",
    "rtl/top/anser_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anser_tb",
    "files": [
      "tb/anser_tb_pkg.sv",
      "tb/anser_ahb_master.sv",
      "tb/anser_fab_sink.sv",
      "tb/anser_l2_driver.sv",
      "tb/anser_md_memory.sv",
      "tb/anser_scoreboard.sv",
      "tb/anser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sizes",
      "+test=order",
      "+test=metadata",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=random",
      "+test=md_rate",
      "+test=ahb_cut"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/anser_model.py",
  "macros": [
    "anser_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anser_top/setup.tcl",
    "sdc": [
      "constraints/anser_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
