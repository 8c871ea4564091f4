# FENCES AFTER REPAIR
# Repair after global routing adds cells of its own, such as tie cells for the SRAMs' static inputs, which stood
# outside the fenced strips. They join the fences that their loads lie in, and their nets are routed again.
global_route -start_incremental
source $::env(LUMI_ROOT)/flow/lumi_top/fence_followers.tcl
detailed_placement
global_route -end_incremental
