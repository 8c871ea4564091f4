# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again here. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
source $::env(QUAD_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM HOLD
# The SRAMs ask for up to 0.46 ns of hold at their inputs at the fast corner, and the estimate before routing
# reads short there. Hold repair therefore aims a margin further at their clock pins than at the flops.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(QUAD_SRAM)"] -filter "name =~ *_CLK"]
set hold_uncertainty 0.05
set sram_extra [expr {$::env(QUAD_SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_extra}] $sram_clock_pins

source $::env(LUMI_ROOT)/flow/lumi_quad/input_diodes.tcl

# REPAIR
repair_timing_helper
detailed_placement
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins

# TREE REPORT
source $::env(LUMI_ROOT)/flow/common/clock_tree.tcl
check_clock_cells $::env(LUMI_CELLS)/clock_cells.txt
report_clock_arrivals clk_core
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
