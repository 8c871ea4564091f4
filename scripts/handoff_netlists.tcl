foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# CELLS WITHOUT LOGIC
# The plain netlist leaves out the same cells as the flow's own final netlist: fill, decap, antenna and other
# physical cells, and cells with neither a signal pin nor a timing model. Supply pads have a model and stay.
# The netlist with supplies keeps every instance.
set no_logic_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
set no_logic {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        set modelled [llength [get_lib_cells -quiet */[$master getName]]]
        if {[$master getType] in $no_logic_types || [string match ENDCAP* [$master getType]] || (!$signal && !$modelled)} {
            lappend no_logic [$master getName]
        }
    }
}

# NETLISTS
write_verilog -remove_cells $no_logic $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)

# CELL LIST
set counts [dict create]
foreach instance [$block getInsts] {
    dict incr counts [[$instance getMaster] getName]
}
set handle [open $::env(HANDOFF_CELLS) w]
puts $handle "cell,count,in_plain_netlist"
foreach cell [lsort [dict keys $counts]] {
    puts $handle "$cell,[dict get $counts $cell],[expr {$cell in $no_logic ? "no" : "yes"}]"
}
puts $handle "total,[tcl::mathop::+ {*}[dict values $counts]],"
close $handle
