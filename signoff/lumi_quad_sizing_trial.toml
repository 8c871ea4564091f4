# A scratch power recovery on a copy of the routed partition, made by make sizing-trial-quad. It is a trial of the
# release, not a release, and only timing and power are run on it. The release's own layout goes through the same
# file with -D layout=build/lumi_quad/results/6_final.def, so that both are judged alike.
include = "signoff/lumi_quad.limits.toml"
design = "designs/lumi_quad.json"
name = "lumi_quad-sizing-trial"

[vars]
layout = "build/sizing_trial/trial.def"

[files]
synth = "build/lumi_quad/synth/lumi_quad.v"
def = "$layout"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after the first global placement"

[[mode]]
name = "func"
sdc = ["constraints/lumi_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumi_quad.sdc"]

# PORTS
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"
load_ff = 25

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 25
against = "mean"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the bus is word-addressed and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every partition register is 16 bits wide or less, and the interface ignores the higher write-data bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchronizer or reset of its own to bypass; the top applies test mode to the reset it sends"
