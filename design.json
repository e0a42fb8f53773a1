{
  "top": "mojarra_dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_sync.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_sram_sp256x64.sv",
    "rtl/dce_rf_2p64x64.sv",
    "rtl/dce_ingress.sv",
    "rtl/dce_state_array.sv",
    "rtl/dce_level_monitor.sv",
    "rtl/dce_update.sv",
    "rtl/dce_server_table.sv",
    "rtl/dce_suppress.sv",
    "rtl/dce_egress.sv",
    "rtl/dce_event.sv",
    "rtl/dce_event_fifo.sv",
    "rtl/mojarra_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "mgmt_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mojarra_dce_tb",
    "files": ["model/dce_model_pkg.sv", "tb/mojarra_dce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=core_reset", "+test=mgmt_reset", "+test=storm", "+test=errors", "+test=trail", "+test=degrade", "+test=suppress", "+test=profiles", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
