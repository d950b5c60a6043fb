{
  "top": "sultana_hts",
  "files": [
    "rtl/hts_pkg.sv",
    "rtl/hts_sync2.sv",
    "rtl/hts_reset_sync.sv",
    "rtl/hts_clock_gate.sv",
    "rtl/hts_bank.sv",
    "rtl/hts_ring_node.sv",
    "rtl/hts_ink_config.sv",
    "rtl/hts_ink_knots.sv",
    "rtl/hts_ink_bricks.sv",
    "rtl/hts_ink_tracker.sv",
    "rtl/hts_ink_address.sv",
    "rtl/hts_ink_banks.sv",
    "rtl/hts_ink_tone.sv",
    "rtl/hts_ink_compare.sv",
    "rtl/hts_ink.sv",
    "rtl/hts_top_ingress.sv",
    "rtl/hts_top_beat.sv",
    "build/eco/src/rtl/hts_top_regs.sv",
    "rtl/hts_top_egress.sv",
    "rtl/hts_top_drop_counter.sv",
    "rtl/hts_top_counters.sv",
    "build/eco/src/rtl/sultana_hts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "sultana_hts_tb",
    "files": [
      "build/eco/src/tb/hts_tb_pkg.sv",
      "build/eco/src/tb/sultana_hts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ring",
      "+test=bricks",
      "+test=identity",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=run_gate",
      "+test=spacing",
      "+test=egress_held"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/hts_model.py",
  "macros": [
    "hts_ink",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sultana_hts_140.func.sdc",
      "constraints/sultana_hts_140.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
