{
  "top": "mojarra_dce",
  "files": [
    "build/iae/src/rtl/dce_pkg.sv",
    "build/iae/src/rtl/dce_clock_gate.sv",
    "build/iae/src/rtl/dce_sync.sv",
    "build/iae/src/rtl/dce_reset_sync.sv",
    "build/iae/src/rtl/dce_sram_sp256x64.sv",
    "build/iae/src/rtl/dce_rf_2p64x64.sv",
    "build/iae/src/rtl/dce_ingress.sv",
    "build/iae/src/rtl/dce_state_array.sv",
    "build/iae/src/rtl/dce_level_monitor.sv",
    "build/iae/src/rtl/dce_update.sv",
    "build/iae/src/rtl/dce_server_table.sv",
    "build/iae/src/rtl/dce_suppress.sv",
    "build/iae/src/rtl/dce_egress.sv",
    "build/iae/src/rtl/dce_event.sv",
    "build/iae/src/rtl/dce_event_fifo.sv",
    "build/iae/src/rtl/mojarra_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mgmt_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mojarra_dce_tb",
    "files": [
      "build/iae/src/model/dce_model_pkg.sv",
      "build/iae/src/tb/mojarra_dce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=storm",
      "+test=errors",
      "+test=trail",
      "+test=degrade",
      "+test=suppress",
      "+test=profiles",
      "+test=random +seed=1 +reseed=2",
      "+test=iae"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/iae/src/model/dce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
