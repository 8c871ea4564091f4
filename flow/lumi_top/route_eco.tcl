# ROUTED ECO
# Repair aims under the Liberty limits with the wires that it estimates, and some routed wires come out longer: a
# bank register's output read 305 fF against its limit of 300 fF at sign-off's slow corner after routing. The
# routed nets are extracted here at the nominal corner, and repair then resizes or buffers every driver whose load
# is over 89% of its limit, which sign-off's slow corner, 12% over the nominal capacitance, would put over the
# limit. A driver that repair makes stronger can break hold behind it (an SRAM data input then missed by 31 ps at
# the fast corner), so hold is repaired after it with a margin of 50 ps. Only the new and resized cells are
# legalized, and only the nets on their pins are routed again.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RC_RULES) -for_timing

# Masters before repair, to find what it changed.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routing stage has dropped the flow's list of cells that repair may not use.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -cap_margin $::env(TOP_ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

# LEGALIZATION
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "route eco: [llength $changed] cells new or resized"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ROUTING
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $changed] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
puts "route eco: [dict size $nets] nets routed again"
