read_db $::env(HOLD_BASE_DB)
set block [ord::get_db_block]
set report [open $::env(HOLD_REPORT) w]

proc note {text} {
    puts $::report $text
    flush $::report
    puts "hold trial: $text"
}

proc worst {side} {
    return [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

proc cell_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc destroy_wires {names} {
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend nets $net
    }
    return $nets
}

# Extracts the routed design and hands the timer the parasitics of the given nets alone, at the corner's
# capacitance, so that every other net keeps sign-off's.
proc reextract {nets label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HOLD_RC_RULES)
    set nominal $::env(HOLD_WORK)/${label}_nominal.spef
    write_spef -nets [lmap net $nets {$net getName}] $nominal
    set handle [open $nominal r]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(HOLD_CAP_FACTOR) PF" text]} {
        error "hold trial: no '*C_UNIT 1 PF' line in $nominal"
    }
    set scaled $::env(HOLD_WORK)/${label}_fast.spef
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    read_spef $scaled
    note "$label: parasitics of [llength $nets] nets extracted again"
}

# TIMING
# Only the fast corner is loaded. Hold binds there, and with two corners in one session the divided and inverted
# clocks take the slow corner's latency at the fast one too, which pads hold that sign-off never misses.
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
source [file join [file dirname [info script]] legalize_changed.tcl]
source $::env(HOLD_LAYERS)
source $::env(HOLD_SET_RC)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
note "base: [cell_count] cells, worst hold [worst min] ns, worst setup [worst max] ns at the fast corner"

# ECO BUFFERS
set handle [open $::env(HOLD_BUFFERS) r]
set names [split [string trim [read $handle]] \n]
close $handle
if {[llength $names] == 0 || [lindex $names 0] eq ""} {
    error "hold trial: no buffer listed in $::env(HOLD_BUFFERS)"
}
set buffers {}
set buffer_nets {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "hold trial: no instance $name"
    }
    if {[$inst isDoNotTouch]} {
        error "hold trial: $name is dont_touch"
    }
    set cell [get_cells $name]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        error "hold trial: $name is a [[$inst getMaster] getName], not a buffer"
    }
    foreach pin {A X} {
        lappend buffer_nets [[[$inst findITerm $pin] getNet] getName]
    }
    lappend buffers $cell
}

# REMOVAL
# remove_buffers with no instance strips every buffer of the design, the clock tree too, so the list is never
# empty and every name on it has been found above.
set before [cell_count]
global_route -start_incremental
remove_buffers {*}$buffers
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        error "hold trial: $name is still there after remove_buffers"
    }
}
set removed [expr {$before - [cell_count]}]
if {$removed != [llength $names]} {
    error "hold trial: remove_buffers took $removed cells for [llength $names] listed"
}
set merged [destroy_wires $buffer_nets]
global_route -end_incremental
detailed_route -output_drc $::env(HOLD_WORK)/removed_drc.rpt -verbose 1
note "removed: $removed buffers, [llength $merged] nets routed again"
reextract $merged removed
note "removed: worst hold [worst min] ns, worst setup [worst max] ns at the fast corner"
write_def $::env(HOLD_REMOVED_DEF)

# HOLD REPAIR
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set_dont_use $::env(HOLD_DONT_USE)
global_route -start_incremental
set repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves {*}$repair_args
note "repair: repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves $repair_args"

set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
        lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        note "  resized $name [dict get $masters $name] -> [[$inst getMaster] getName]"
        lappend changed $inst
    }
}
set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
note "repair: [llength $added] cells added ([join [lmap {master count} $kinds {list $master $count}] {, }]), [expr {[llength $changed] - [llength $added]}] resized"
foreach inst $added {
    note "  added [$inst getName] [[$inst getMaster] getName]"
}

# LEGALIZATION
# Only new and resized cells may move. The fill cells give way and are put back after legalization.
set nets {}
if {[llength $changed] > 0} {
    remove_fillers
    legalize_changed $block $changed
    filler_placement $::env(HOLD_FILL_CELLS)
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lsearch -exact $changed $inst] < 0 && ![string match FILLER_* $name] &&
        [dict get $places $name] ne [$inst getLocation]} {
        incr moved
    }
}
note "repair: $moved cells of the removed layout moved"

# ROUTING
set routed [destroy_wires $nets]
global_route -end_incremental
if {[llength $routed] > 0} {
    detailed_route -output_drc $::env(HOLD_WORK)/repair_drc.rpt -verbose 1
    reextract $routed repair
}
note "repair: [llength $routed] nets routed again"
note "trial: [cell_count] cells, worst hold [worst min] ns, worst setup [worst max] ns at the fast corner"
close $report

write_db $::env(HOLD_DB_OUT)
write_def $::env(HOLD_DEF_OUT)
