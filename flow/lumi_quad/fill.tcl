# PARTITION METAL FILL
# The partition fills Metal5 alone, the one layer below TopMetal1 that it leaves under the kit's window density:
# its own straps and wires cover about a tenth of it, and the chip's 800 um windows over the partition need a
# quarter. Squares of 3 um, then 1.5 um in what they leave, stand 1.2 um apart, 1 um from every other Metal5 shape
# and 1 um inside the outline, so that no wire of the top, which keeps its spacing to the abstract's edge, comes
# nearer to them than the fill rules allow (kit layout rules, section Metal fill: 1 to 5 um wide, 0.42 um from other
# shapes). The platform sets its own fill rules for every layer, so the step's rule file is set here.
set ::env(FILL_CONFIG) $::env(QUAD_FILL_RULES)
