# The partition's power at the fast corner (1.32 V, -40 C), from which a board sizes its supply. Only the power
# check is run on it, with its own output folder.
include = "signoff/lumi_quad.toml"
name = "lumi_quad-power-fast"

[power]
corner = "fast_1p32V_m40C"
