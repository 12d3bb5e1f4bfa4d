{
  "top": "waitara_rme",
  "files": [
    "rtl/rme_secded_enc.sv",
    "rtl/rme_secded_dec.sv",
    "rtl/rme_clock_gate.sv",
    "rtl/rme_reset_sync.sv",
    "rtl/rme_select.sv",
    "rtl/rme_sram_256x128.sv",
    "rtl/rme_sram_256x64.sv",
    "rtl/rme_rf_128x64.sv",
    "rtl/rme_axis_in.sv",
    "rtl/rme_axis_out.sv",
    "rtl/rme_hash.sv",
    "rtl/rme_write_queue.sv",
    "rtl/rme_posted_table.sv",
    "rtl/rme_wildcard_cam.sv",
    "rtl/rme_unexpected_store.sv",
    "rtl/rme_match_pipe.sv",
    "rtl/rme_get_arm.sv",
    "rtl/rme_counter_unit.sv",
    "rtl/rme_cfg_axil.sv",
    "rtl/rme_regs.sv",
    "rtl/rme_mbist.sv",
    "rtl/waitara_rme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waitara_rme_tb",
    "files": [
      "tb/rme_ref_pkg.sv",
      "tb/waitara_rme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=tables",
      "+test=race",
      "+test=completions",
      "+test=registers",
      "+test=ecc",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=wrap",
      "+test=workload +mix=virus",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/waitara_rme_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
