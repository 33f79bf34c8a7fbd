{
  "top": "ctx_cache",
  "files": [
    "rtl/secded_64_56_enc.sv",
    "rtl/secded_64_56_dec.sv",
    "rtl/secded_tag_enc.sv",
    "rtl/secded_tag_dec.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/req_port.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_file.sv",
    "rtl/tag_array.sv",
    "rtl/data_array.sv",
    "rtl/line_store.sv",
    "rtl/access_arbiter.sv",
    "rtl/lookup_pipe.sv",
    "rtl/miss_table.sv",
    "rtl/victim_buffer.sv",
    "rtl/fill_queue.sv",
    "rtl/axi_master.sv",
    "rtl/flush_engine.sv",
    "rtl/ctx_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctx_cache_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x34.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/bench_pkg.sv",
      "tb/context_model.sv",
      "tb/port_agent.sv",
      "tb/axi_host.sv",
      "tb/apb_driver.sv",
      "tb/ctx_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=tables",
      "+test=flush",
      "+test=ecc",
      "+test=axi_errors",
      "+test=resets_core",
      "+test=resets_apb",
      "+test=resets_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/context_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctx_cache/setup.tcl",
    "sdc": [
      "sdc/ctx_cache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_rate_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
