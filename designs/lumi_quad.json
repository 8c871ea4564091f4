{
  "top": "lumi_quad",
  "files": [
    "rtl/common/lumi_clock_gate.v",
    "rtl/common/lumi_hist_ram.v",
    "rtl/quad/*.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 9.98, "target_ns": 9.98}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lumi_quad_tb",
    "files": ["tb/lumi_model_pkg.sv", "tb/lumi_quad_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +traffic=busy",
      "+test=phase +seed=3",
      "+test=forward +seed=4",
      "+test=readout +seed=5",
      "+test=periods +seed=13",
      "+test=blocked +seed=6",
      "+test=reset_rst +seed=7",
      "+test=reset_dp +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=bus +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lumi_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
