{
  "top": "weser_rx",
  "files": [
    "rtl/sync2.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/mf.sv",
    "rtl/slot_wr.sv",
    "rtl/slot_port.sv",
    "rtl/cordic.sv",
    "rtl/corr_mult.sv",
    "rtl/corr.sv",
    "rtl/eq_derotator.sv",
    "rtl/eq_ring.sv",
    "rtl/eq_sequencer.sv",
    "rtl/eq.sv",
    "rtl/demap.sv",
    "rtl/apb_bridge.sv",
    "rtl/err_bank.sv",
    "rtl/regs.sv",
    "rtl/weser_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weser_rx_tb",
    "files": [
      "tb/weser_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=regs",
      "+test=framing",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/weser_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
