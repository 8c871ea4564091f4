foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
}

# CONSTRAINTS OF ONE MODE
# The constraints pick their mode from SIGNOFF_MODE, which the make file sets for each session. Port budgets that
# follow the clock tree are resolved here against the routed tree, at the corner of the Liberty and SPEF given.
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
