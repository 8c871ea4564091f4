# The changed top's power at the fast corner (1.32 V, -40 C), from which a board sizes its supply. Only the power
# check is run on it, with its own output folder. Each partition counts with its own power at the fast corner,
# 22.38061578 mW from the power check of signoff/lumi_quad_power_fast.toml on the release 1.1.1 build, in place
# of its own run's typical figure. The included configuration gives the name.
include = "signoff/lumi_top_eco1.toml"

[power]
corner = "fast_1p32V_m40C"
macro_mw.lumi_quad = 22.38061578
