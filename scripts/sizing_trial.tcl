# POWER RECOVERY TRIAL
# Downsizes cells with spare setup slack on a copy of the routed partition, timed with sign-off's extraction, then
# legalizes the resized cells alone and routes only their nets again.

# LIBRARIES AND DATABASE
define_corners slow fast
foreach library $::env(TRIAL_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(TRIAL_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Sign-off's parasitics stand for the routed wires. The constraints are read as the flow reads them, with the test
# inputs free, so that shift paths are timed at the functional period too.
read_spef -corner slow $::env(TRIAL_SLOW_SPEF)
read_spef -corner fast $::env(TRIAL_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
source $::env(TRIAL_RC)

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / double($::dbu * $::dbu)}]
}

proc timing_summary {label} {
    foreach scene [sta::scenes] {
        set setup [format %.4f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        set hold [format %.4f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
        puts "sizing trial: $label [$scene name] setup $setup hold $hold ns"
    }
    puts "sizing trial: $label cell area [format %.1f [cell_area]] um2"
}
timing_summary before

# Fillers come out first, so that a cell that grows finds room.
remove_fillers

# CELLS THAT STAY
# The clock tree and the spares keep their sizes, and the flow's withdrawn cells stay out. The cells on the ports
# keep theirs too, so that the partition's pin loads and drives in the top's timing views stay as released.
set handle [open $::env(TRIAL_DONT_USE)]
set_dont_use [split [string trim [read $handle]]]
close $handle
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    set keep [string match spare_* [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
            set keep 1
        }
    }
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set keep 1
        }
    }
    if {$keep} {
        set_dont_touch $sta_inst
        incr kept
    }
}
puts "sizing trial: $kept clock tree, port and spare cells kept"

set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getLocation]
}

# RECOVERY
# Only sizes change: no buffer is added or removed and no logic is rebuilt.
source [file join [file dirname [info script]] legalize_changed.tcl]
source $::env(TRIAL_LAYERS)
global_route -start_incremental
repair_timing -recover_power $::env(TRIAL_PERCENT) -setup_margin $::env(TRIAL_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_remap -verbose

# LIMITS
# Recovery may take a driver near its slew or load limit, and the touched nets' wires change afterwards. Each
# downsized cell whose output net comes within the margin of a Liberty limit at the slow corner gets its size back. A cell that gets its size back loads its driver more, so
# the check is run again until none is left.
proc limit_ratio {net_name} {
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "sizing trial: net $net_name is not in the timing network"
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -net $net -scenes slow -max_count 1000 -digits 6
    }
    set worst 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+[0-9.eE+-]+\s+\((MET|VIOLATED)\)} $line -> limit value]} {
            incr rows
            if {$limit > 0 && $value / $limit > $worst} {
                set worst [expr {$value / $limit}]
            }
        }
    }
    if {$rows == 0} {
        error "sizing trial: no slew or load check read for net $net_name"
    }
    return $worst
}

set limit_share [expr {1.0 - $::env(TRIAL_LIMIT_MARGIN) / 100.0}]
set restored 0
while {1} {
    set again 0
    set highest 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set before [dict get $masters $name]
        if {$before eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set ratio [limit_ratio [$net getName]]
            set highest [expr {max($highest, $ratio)}]
            if {$ratio > $limit_share} {
                puts "sizing trial: $name back to $before, net [$net getName] at [format %.0f [expr {$ratio * 100}]]% of a limit"
                replace_cell [sta::find_instance $name] [get_lib_cells $before]
                incr restored
                set again 1
                break
            }
        }
    }
    if {!$again} {
        break
    }
}
puts "sizing trial: $restored cells got their size back for slew or load"
puts "sizing trial: resized cells' nets at [format %.0f [expr {$highest * 100}]]% of a limit at most"

set changed {}
set report [open $::env(TRIAL_CHANGES) w]
puts $report "instance\tbefore\tafter\tarea_change_um2"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "sizing trial: the repair added $name"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
        lappend changed $inst
        set old [[ord::get_db] findMaster $before]
        set gain [expr {([[$inst getMaster] getWidth] - [$old getWidth]) * [$old getHeight] / double($dbu * $dbu)}]
        puts $report "$name\t$before\t$after\t[format %.4f $gain]"
    }
}
close $report
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "sizing trial: the repair removed cells"
}
puts "sizing trial: [llength $changed] cells resized"
timing_summary recovered

if {$::env(TRIAL_ROUTE) == 0} {
    exit
}

# LEGALIZATION
legalize_changed $block $changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origins $name] && [dict get $origins $name] ne [$inst getLocation]} {
        puts "sizing trial: $name moved from [dict get $origins $name] to [$inst getLocation]"
        incr moved
    }
}
puts "sizing trial: $moved cells moved"

# ROUTING
# The touched nets keep their wires, and the router reroutes only what the new pins need. Destroyed and routed
# afresh, three of them went round detours of about 1 mm to a diode that global routing's antenna repair put in,
# and broke the slew and load limits at the slow corner.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "sizing trial: [dict size $nets] nets on resized cells"
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC) -droute_end_iter 64 -verbose 1
set antennas [check_antennas]
puts "sizing trial: $antennas antenna violations after routing"

# Global routing's antenna repair may add diodes of its own.
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        puts "sizing trial: routing added [$inst getName] ([[$inst getMaster] getName])"
    }
}

# FILLERS AND SUPPLIES
filler_placement $::env(TRIAL_FILL_CELLS)
global_connect
check_placement
puts "sizing trial: after routing cell area [format %.1f [cell_area]] um2"
write_db $::env(TRIAL_DB_OUT)

# METAL5 FILL
# As the partition flow does it after routing, from the same rules.
density_fill -rules $::env(TRIAL_FILL_RULES)
write_def $::env(TRIAL_DEF_OUT)
