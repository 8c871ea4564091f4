# The chip's power at the fast corner (1.32 V, -40 C), from which a board sizes its supply, over the same steady
# window as the typical figure. Each partition enters at its own fast figure over its window
# (signoff/lumi_quad_power_fast.toml), carried here in full. Only the power check is run on it, with its own output
# folder.
include = "signoff/lumi_top.toml"
name = "lumi_top-power-fast"

[power]
corner = "fast_1p32V_m40C"
macro_mw.lumi_quad = 28.112432767531278
