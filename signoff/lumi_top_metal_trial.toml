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
