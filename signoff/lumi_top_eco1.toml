# The top after the first metal-only change (FLAGS.FIFO_ERROR and metal revision 1), judged against the routed base
# of release 1.1 that it was made on. Its RTL and bench are the patched copy under build/eco1/src.
include = ["signoff/lumi_top.limits.toml", "signoff/lumi_top_tables.toml"]
design = "designs/lumi_top_eco1.json"
name = "lumi_top-eco1"

[files]
synth = "build/eco1/synth/lumi_top.v"
def = "build/eco1/results/6_final.def"
gds = "build/eco1/results/6_final_filled.gds"

# FROZEN BASE
# The change is drawn in Metal1, Via1, Metal2, Via2 and Metal3, whose five masks are made anew. The eight layers
# listed are the masks kept from the base:
#   Via3, Metal4          signal routing above the change
#   Via4, Metal5          signal routing, and the Metal5 straps over the SRAMs with their vias to the SRAM pins
#   TopVia1, TopMetal1    signal routing, the core grid's straps and ring, and the vias down to the SRAM straps
#   TopVia2, TopMetal2    the core ring, the straps over the whole core and the joins to the partitions
[frozen]
start = "build/eco1/base/lumi_top.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change remakes the Metal1, Via1, Metal2, Via2 and Metal3 masks alone and reuses every other mask of the base, so the cells, their places, the fill cells, the pins and the outline stay as they were, and Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the upper routing, the SRAM straps and the supply grid, keep every wire, via and fill shape of the base"

# GOALS
# REVISION reads 0x00000101 after the change, which the bench prints as a decimal figure.
[[goal]]
figure = "bench_revision"
min = 257
max = 257

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
