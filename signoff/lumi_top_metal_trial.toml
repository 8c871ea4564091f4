# A scratch metal-only change on the routed top, made by make metal-trial-top. It is a trial of the base, not a
# release, and only its frozen check is run.
include = "signoff/lumi_top.limits.toml"
design = "design.json"
name = "lumi_top-metal-trial"
patience = 3

[files]
synth = "build/lumi_top/synth/lumi_top.v"
def = "build/metal_trial/trial.def"

[[mode]]
name = "func"
sdc = ["constraints/lumi_top.sdc"]

# SCAN AND CORNERS
# As in the top's own configuration, so that the trial's netlist is compared the same way.
[[inserted]]
hold = { scan_en = 0, "u_quad*/scan_in*" = 0 }
ports = ["adc_ch02[0]", "adc_ch02[1]", "adc_ch02[2]", "adc_ch02[3]", "adc_ch03[0]", "adc_ch03[1]", "adc_ch03[2]", "adc_ch03[3]"]
stage = "layout"
reason = "scan flops are swapped in and the top's segments stitched ahead of the partitions' scan inputs by the layout flow; the scan outputs share the ADC channels adc_ch02 and adc_ch03"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[frozen]
start = "build/metal_trial/base.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change may alter metal and via layers alone: the cells, their places, the fill cells, the pins and the outline stay as in the base"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "lumi_quad"
lef = "build/lumi_quad/views/lumi_quad.lef"
gds = "build/lumi_quad/views/lumi_quad.gds"
lib = { slow = "build/lumi_quad/views/lumi_quad_slow_1p08V_125C.lib", typical = "build/lumi_quad/views/lumi_quad_typ_1p20V_25C.lib", fast = "build/lumi_quad/views/lumi_quad_fast_1p32V_m40C.lib" }
