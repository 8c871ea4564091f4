{
  "top": "lumi_top",
  "files": [
    "rtl/common/*.v",
    "rtl/quad/*.v",
    "rtl/top/*.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.98, "target_ns": 9.98},
    {"port": "adc_clk", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "spi_sck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lumi_top_tb",
    "files": ["tb/lumi_model_pkg.sv", "tb/lumi_top_tb.sv", "tb/lumi_top_tb.vlt"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +revision=512",
      "+test=link +seed=2 +revision=512",
      "+test=spi +seed=3 +revision=512",
      "+test=release +seed=4 +revision=512",
      "+test=init +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +revision=512",
      "+test=marker +seed=6 +revision=512",
      "+test=resets +seed=7 +revision=512",
      "+test=tables +seed=8 +revision=512",
      "+test=testmode +seed=9 +revision=512",
      "+test=adcstop +seed=10 +revision=512",
      "+test=swapstop +seed=12 +revision=512"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lumi_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "lumi_quad"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lumi_top/config.mk", "sdc": ["constraints/lumi_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
