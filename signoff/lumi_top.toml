include = ["signoff/lumi_top.limits.toml", "signoff/lumi_top_tables.toml"]
design = "design.json"

[files]
synth = "build/lumi_top/synth/lumi_top.v"
def = "build/lumi_top/results/6_final.def"
gds = "build/lumi_top/results/6_final_filled.gds"

# GOALS
# REVISION reads 0x00000200 at revision 2, which the bench prints as a decimal figure.
[[goal]]
figure = "bench_revision"
min = 512
max = 512

# POWER
# Power is taken over the workload run's steady window, one integration period of traffic in operation from the
# first period's PERIOD_READY interrupt to the second's, without the configuration, clears and read-out. Each
# partition enters at its own run's figure over its own steady window.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
