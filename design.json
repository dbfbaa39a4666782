{
  "top": "dse",
  "files": [
    "rtl/dse_pkg.sv",
    "rtl/dse_sync.sv",
    "rtl/dse_reset_sync.sv",
    "rtl/dse_clock_gate.sv",
    "rtl/dse_sram_256x128.sv",
    "rtl/dse_sram_256x32.sv",
    "rtl/dse_sram_64x256.sv",
    "rtl/dse_byte_sum.sv",
    "rtl/dse_rx.sv",
    "rtl/dse_frame_store.sv",
    "rtl/dse_parser.sv",
    "rtl/dse_inserter.sv",
    "rtl/dse_tx.sv",
    "rtl/dse_table_way.sv",
    "rtl/dse_table.sv",
    "rtl/dse_lookup.sv",
    "rtl/dse_learner.sv",
    "rtl/dse_aging.sv",
    "rtl/dse_regs.sv",
    "rtl/dse_ring_node.sv",
    "rtl/dse.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dse_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=dhcpv4",
      "+test=dhcpv6",
      "+test=table_full",
      "+test=aging",
      "+test=ring",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=visibility",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dse_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dse.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
