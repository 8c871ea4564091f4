# The changed top's power over one integration period of steady traffic: from the first period's PERIOD_READY
# interrupt to the second's, as the workload run prints them, in place of the whole run with its configuration,
# clears and read-out. Only the power check is run on it, with its own output folder.
include = "signoff/lumi_top_eco1.toml"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
