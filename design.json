{
  "top": "dammam_wge",
  "files": [
    "rtl/wge_clock_gate.sv",
    "rtl/wge_sync.sv",
    "rtl/wge_reset_sync.sv",
    "rtl/wge_sram_256x64.sv",
    "rtl/wge_rf_64x64.sv",
    "rtl/wge_rf_128x64.sv",
    "rtl/wge_mac_cell.sv",
    "rtl/wge_mac_array.sv",
    "rtl/wge_grad_acc.sv",
    "rtl/wge_grad_out.sv",
    "rtl/wge_act_in.sv",
    "rtl/wge_err_quant.sv",
    "rtl/wge_tile_ctrl.sv",
    "rtl/wge_feeder.sv",
    "rtl/wge_apb_regs.sv",
    "rtl/dammam_wge.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dammam_wge_tb",
    "files": ["model/wge_model_pkg.sv", "tb/wge_tb_pkg.sv", "tb/dammam_wge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +apb_period_ns=4.9 +apb_phase_ns=0.77",
      "+test=core_reset",
      "+test=apb_reset +apb_phase_ns=2.917",
      "+test=reset_reads +apb_period_ns=4.9",
      "+test=errors",
      "+test=arith",
      "+test=readout +apb_phase_ns=3.71",
      "+test=readout_window",
      "+test=registers",
      "+test=paces"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wge_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/period_850.sdc", "constraints/flow.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
