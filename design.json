{
  "top": "voqtx",
  "files": [
    "rtl/voqtx_pkg.sv",
    "rtl/voqtx_sync.sv",
    "rtl/voqtx_reset_sync.sv",
    "rtl/voqtx_clock_gate.sv",
    "rtl/voqtx_sram_256x64.sv",
    "rtl/voqtx_sram_64x28.sv",
    "rtl/voqtx_match_table.sv",
    "rtl/voqtx_desc_store.sv",
    "rtl/voqtx_host_if.sv",
    "rtl/voqtx_parser.sv",
    "rtl/voqtx_queue_mgr.sv",
    "rtl/voqtx_rack_tables.sv",
    "rtl/voqtx_ranker.sv",
    "rtl/voqtx_slot_decide.sv",
    "rtl/voqtx_packer.sv",
    "rtl/voqtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "host_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voqtx_tb",
    "files": [
      "tb/voqtx_model.sv",
      "tb/voqtx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=config,uplink_off,register_window",
      "+test=exhaust",
      "+test=strobe",
      "+test=spray,offer_zero",
      "+test=relay,fetch_cadence",
      "+test=random,uplink_random +seed=1",
      "+test=random,uplink_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/voqtx_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/voqtx.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
