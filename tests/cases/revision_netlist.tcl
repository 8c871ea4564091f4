foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# Names in the database keep the DEF's escapes.
if {[info exists ::env(CASE_REMOVE)]} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $::env(CASE_REMOVE)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {$removed != 1} {
        error "revision netlist: $::env(CASE_REMOVE) found $removed times"
    }
    puts "revision netlist: $::env(CASE_REMOVE) removed"
}

write_verilog -remove_cells [get_lib_cells -quiet {sg13g2_fill_* sg13g2_decap_*}] $::env(CASE_NETLIST)
