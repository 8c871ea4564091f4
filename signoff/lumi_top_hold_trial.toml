# A scratch copy of the routed top with the routed ECO's hold buffers taken out and hold repaired again with a
# smaller margin, made by make hold-trial. It is a measurement, not a release; layout = "base" judges the routed
# top itself by the same command.
include = ["signoff/lumi_top.limits.toml", "signoff/lumi_top_tables.toml"]
design = "design.json"
name = "lumi_top-hold-$layout"

[vars]
layout = "trial"

[files]
synth = "build/lumi_top/synth/lumi_top.v"
def = "build/hold_trial/$layout.def"
