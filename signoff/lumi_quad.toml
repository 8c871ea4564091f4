include = "signoff/lumi_quad.limits.toml"
design = "designs/lumi_quad.json"

[files]
synth = "build/lumi_quad/synth/lumi_quad.v"
def = "build/lumi_quad/results/6_final.def"
gds = "build/lumi_quad/results/6_final.gds"

# SCAN
# The scan flops and both chains are put in by the layout flow, so the chains' ports are compared in
# functional mode with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after the first global placement"

# PRELOADED COUNTS
# Counts near 2^25 and 2^32 would take millions of crossings, so this run writes them into the histogram SRAMs
# through a bind into the kit's SRAM model. The design's bench keeps to the ports, so the run is an extra bench.
[[extra_bench]]
top = "lumi_quad_tb"
files = ["tb/lumi_model_pkg.sv", "tb/lumi_quad_tb.sv", "tb/lumi_quad_preload.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=preload +seed=12"]

[[mode]]
name = "func"
sdc = ["constraints/lumi_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumi_quad.sdc"]

# PORTS
# The clock comes from a leaf of the top's tree, every other port from or to a register of the top.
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

# POWER
# Power is taken over the first workload run's steady window, crossings in the operation case from after the set-up
# and the first clear to before the read-out. The second workload run keeps its busier traffic for throughput.
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
