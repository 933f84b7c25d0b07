{
  "top": "tpe_top",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_core_pkg.sv",
    "rtl/tpe_ahb.sv",
    "rtl/tpe_ahb_reset_responder.sv",
    "rtl/tpe_arbiter.sv",
    "rtl/tpe_cfg_cdc.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_counters.sv",
    "rtl/tpe_ctx_bank.sv",
    "rtl/tpe_db_if.sv",
    "rtl/tpe_ecc_check.sv",
    "rtl/tpe_ecc_encode.sv",
    "rtl/tpe_event_stage.sv",
    "rtl/tpe_init.sv",
    "rtl/tpe_input_buffer.sv",
    "rtl/tpe_mbist.sv",
    "rtl/tpe_output.sv",
    "rtl/tpe_output_queue.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_rx_if.sv",
    "rtl/tpe_sram_256x128.sv",
    "rtl/tpe_sram_256x64.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_timer.sv",
    "rtl/tpe_update.sv",
    "rtl/tpe_write_buffer.sv",
    "rtl/tpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "tb/tpe_tb_pkg.sv",
      "tb/tpe_ref_model.sv",
      "tb/tpe_scoreboard.sv",
      "tb/tpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist +fakeram_upset=g_bank[7] +fakeram_upset_ns=40000",
      "+test=bank_skew",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb",
      "+test=ecc",
      "+test=timeout",
      "+test=hazards",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tpe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/tpe_func.sdc",
      "flow/constraints/tpe_shift.sdc",
      "flow/constraints/tpe_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
