{
  "top": "symi_de",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sq_state_ram.sv",
    "rtl/desc_bank_ram.sv",
    "rtl/ctx_data_ram.sv",
    "rtl/ctx_tag_ram.sv",
    "rtl/pending_ram.sv",
    "rtl/round_robin.sv",
    "rtl/host_intf.sv",
    "rtl/sq_table.sv",
    "rtl/prefetcher.sv",
    "rtl/desc_buffer.sv",
    "rtl/ctx_cache.sv",
    "rtl/pending_table.sv",
    "rtl/dispatcher.sv",
    "rtl/symi_de.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "symi_de_tb",
    "files": [
      "tb/symi_de_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=one_queue",
      "+test=held_rate",
      "+test=latency",
      "+test=core_reset",
      "+test=host_reset",
      "+test=release_hold",
      "+test=held_starve",
      "+test=reorder",
      "+test=cpl_b2b",
      "+test=thrash",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/symi_de_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
