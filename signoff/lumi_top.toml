include = ["signoff/lumi_top.limits.toml", "signoff/lumi_top_tables.toml"]
design = "design.json"

[files]
synth = "build/lumi_top/synth/lumi_top.v"
def = "build/lumi_top/results/6_final.def"
gds = "build/lumi_top/results/6_final_filled.gds"
