# A scratch metal-only change on the routed top, made by make metal-trial-top. It is a trial of the base, not a
# release, and only its frozen check is run.
include = ["signoff/lumi_top.limits.toml", "signoff/lumi_top_tables.toml"]
design = "design.json"
name = "lumi_top-metal-trial"

[files]
synth = "build/lumi_top/synth/lumi_top.v"
def = "build/metal_trial/trial.def"

[frozen]
start = "build/metal_trial/base.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change may alter metal and via layers alone: the cells, their places, the fill cells, the pins and the outline stay as in the base"
