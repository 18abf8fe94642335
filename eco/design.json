{
  "top": "nahanni_adp",
  "files": [
    "build/eco/src/rtl/adp_pkg.sv",
    "build/eco/src/rtl/adp_apb_bridge.sv",
    "build/eco/src/rtl/adp_capture.sv",
    "build/eco/src/rtl/adp_clock_gate.sv",
    "build/eco/src/rtl/adp_coef_store.sv",
    "build/eco/src/rtl/adp_divider.sv",
    "build/eco/src/rtl/adp_error.sv",
    "build/eco/src/rtl/adp_regs.sv",
    "build/eco/src/rtl/adp_reset_sync.sv",
    "build/eco/src/rtl/adp_sram_128x64.sv",
    "build/eco/src/rtl/adp_sram_32x46.sv",
    "build/eco/src/rtl/adp_sram_64x256.sv",
    "build/eco/src/rtl/adp_sync2.sv",
    "build/eco/src/rtl/adp_tap_slice.sv",
    "build/eco/src/rtl/adp_update.sv",
    "build/eco/src/rtl/adp_window.sv",
    "build/eco/src/rtl/axi_passthrough.sv",
    "build/eco/src/rtl/axi_register_slice.sv",
    "build/eco/src/rtl/nahanni_adp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68965, "target_ns": 0.68965},
    {"port": "axi_clk", "period_ns": 1.66666, "target_ns": 1.66666},
    {"port": "apb_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nahanni_adp_tb",
    "files": ["build/eco/src/tb/adp_tb_pkg.sv", "build/eco/src/tb/nahanni_adp_tb.sv"],
    "inc": [],
    "data": ["tests/cases/preamble_2t.txt", "tests/cases/mixed_contexts.txt", "tests/cases/marginal_step.txt"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=preamble_2t", "+test=eq_lag_4", "+test=eq_lag_15",
                 "+test=zone_change", "+test=reset_clk", "+test=reset_apb", "+test=reset_axi",
                 "+test=drain_edges", "+test=marginal_step", "+test=axi_stalls",
                 "+test=held_select"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/adp_model.py",
  "macros": ["rx_adc", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["build/eco/src/constraints/nahanni_adp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
