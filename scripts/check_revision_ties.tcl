# A script error means the check can't run (status 2), which must never read as a failed check (status 1).
if {![info exists ::revision_inner]} {
    set ::revision_inner 1
    if {[catch {source [info script]} message]} {
        puts stderr "revision tie check: CAN'T RUN, $message"
        exit 2
    }
}

source [file join [file dirname [info script]] read_netlist.tcl]

set report {}
set failures 0
proc judge {passed text} {
    lappend ::report "[expr {$passed ? {pass} : {FAIL}}]  $text"
    if {!$passed} {
        incr ::failures
    }
}

proc cant_run {message} {
    puts stderr "revision tie check: CAN'T RUN, $message"
    exit 2
}

foreach name {REVISION_LEFS REVISION_LIBS REVISION_DEF REVISION_NETLIST REVISION_VALUE REVISION_REPORT} {
    if {![info exists ::env($name)]} {
        cant_run "$name is not set"
    }
}
if {![string is integer -strict $::env(REVISION_VALUE)]} {
    cant_run "REVISION_VALUE is '$::env(REVISION_VALUE)', not a number"
}
file delete $::env(REVISION_REPORT)
set pair_path u_core.u_regs.u_metal_revision.g_bit
set flop_path u_core.u_regs.s_reg_rdata

# SEQUENTIAL CELLS
# The fan-out cone ends at any cell that holds state, and at cells without Liberty (blocks and pads).
set sequential [dict create]
set liberty_cells 0
foreach library $::env(REVISION_LIBS) {
    if {![file readable $library]} {
        cant_run "can't read $library"
    }
    set handle [open $library r]
    set cell ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> name]} {
            set cell $name
            incr liberty_cells
        } elseif {$cell ne "" && [regexp {^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(} $line]} {
            dict set sequential $cell 1
        }
    }
    close $handle
}
if {!$liberty_cells || ![dict size $sequential]} {
    cant_run "no cells or no sequential cells in $::env(REVISION_LIBS)"
}

# LAYOUT AND NETLIST
foreach path [list {*}$::env(REVISION_LEFS) $::env(REVISION_DEF)] {
    if {![file readable $path]} {
        cant_run "can't read $path"
    }
}
if {[catch {
    foreach lef $::env(REVISION_LEFS) {
        read_lef $lef
    }
    read_def $::env(REVISION_DEF)
} message]} {
    cant_run "reading the layout: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_netlist $::env(REVISION_NETLIST)} message]} {
    cant_run "reading the netlist: $message"
}
lappend report "revision tie check"
lappend report "design $::env(REVISION_DEF)"
lappend report "netlist $::env(REVISION_NETLIST)"

set layout_pairs [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match $pair_path* $name]} {
        dict set layout_pairs $name $inst
    }
}

proc pin_direction {master pin} {
    set view [$::db findMaster $master]
    if {$view eq "NULL"} {
        cant_run "no LEF view of $master"
    }
    set mterm [$view findMTerm [regsub {\[\d+\]$} $pin ""]]
    if {$mterm eq "NULL"} {
        set mterm [$view findMTerm $pin]
    }
    if {$mterm eq "NULL"} {
        cant_run "$master has no pin $pin in its LEF"
    }
    return [$mterm getIoType]
}

# Follows a net forward through logic without state and returns the state-holding pins and ports it reaches,
# with the number of cells passed.
proc fanout_cone {start} {
    global netlist_master netlist_pins sequential
    set seen [dict create [netlist_resolve $start] 1]
    set queue [list [netlist_resolve $start]]
    set ends {}
    set cells [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach user [netlist_net_users $net] {
            lassign $user instance pin
            if {$instance eq "PORT"} {
                lappend ends "port $pin"
                continue
            }
            set master [dict get $netlist_master $instance]
            if {[pin_direction $master $pin] ne "INPUT"} continue
            if {[dict exists $sequential $master] || [[$::db findMaster $master] isBlock]
                || [string match PAD* [[$::db findMaster $master] getType]]} {
                lappend ends "$instance/$pin"
                continue
            }
            if {[dict exists $cells $instance]} continue
            dict set cells $instance 1
            foreach {output next} [dict get $netlist_pins $instance] {
                if {[string match "constant *" $next] || [pin_direction $master $output] ne "OUTPUT"} continue
                set next [netlist_resolve $next]
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return [list [lsort -unique $ends] [dict size $cells]]
}

# The net on an output pin in the netlist and its other users
proc netlist_output {instance pin} {
    global netlist_pins
    if {![dict exists $netlist_pins $instance]} {
        return {"" {}}
    }
    set pins [dict get $netlist_pins $instance]
    if {![dict exists $pins $pin]} {
        return {"" {}}
    }
    set net [dict get $pins $pin]
    set users {}
    foreach user [netlist_net_users $net] {
        if {$user ne [list $instance $pin]} {
            lappend users $user
        }
    }
    return [list $net $users]
}

proc layout_output {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {"" 0}
    }
    set net [$iterm getNet]
    set users [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    return [list [plain_name [$net getName]] $users]
}

# PAIRS
set value 0
set complete 1
for {set bit 0} {$bit < 8} {incr bit} {
    set misses {}
    set high "$pair_path\[$bit\].u_tie_hi"
    set low "$pair_path\[$bit\].u_tie_lo"
    set pair [list $high sg13g2_tiehi L_HI $low sg13g2_tielo L_LO]

    # netlist: one output on the bit's net, the other open
    set connected {}
    foreach {name master pin} $pair {
        if {![dict exists $netlist_master $name]} {
            lappend misses "$name is not in the netlist"
            continue
        }
        if {[dict get $netlist_master $name] ne $master} {
            lappend misses "$name is [dict get $netlist_master $name] in the netlist, not $master"
            continue
        }
        lassign [netlist_output $name $pin] net users
        if {[llength $users]} {
            lappend connected [list $name $pin $net]
        }
    }
    set path ""
    if {![llength $misses]} {
        if {[llength $connected] != 1} {
            lappend misses "[llength $connected] outputs of the pair drive a net in the netlist, not one"
        } else {
            lassign [lindex $connected 0] driver driver_pin bit_net
            set value [expr {$value | (($driver eq $high) << $bit)}]
            lassign [fanout_cone $bit_net] ends cells
            set reached {}
            foreach end $ends {
                if {[regexp {^(.*)/D$} $end -> flop] && [regsub {\$.*$} $flop ""] eq "$flop_path\[$bit\]"} {
                    lappend reached $end
                }
            }
            if {![llength $reached]} {
                lappend misses "$bit_net reaches no D pin of $flop_path\[$bit\] ([llength $ends] ends, first [lrange $ends 0 2])"
            } else {
                set path "[lindex [split $driver .] end] drives $bit_net through $cells logic\
                    [expr {$cells == 1 ? "cell" : "cells"}] to [lindex $reached 0]"
            }
        }
    }

    # layout: both cells locked, abutting in one row, and wired as in the netlist
    set boxes {}
    foreach {name master pin} $pair {
        if {![dict exists $layout_pairs $name]} {
            lappend misses "$name is not in the DEF"
            continue
        }
        set inst [dict get $layout_pairs $name]
        if {[[$inst getMaster] getName] ne $master} {
            lappend misses "$name is [[$inst getMaster] getName] in the DEF, not $master"
        }
        if {![$inst isFixed]} {
            lappend misses "$name is [$inst getPlacementStatus] in the DEF, not locked"
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $netlist_master $name]} continue
        lassign [layout_output $inst $pin] net users
        lassign [netlist_output $name $pin] netlist_net netlist_users
        if {[llength $netlist_users] && $net ne [netlist_resolve $netlist_net] && $net ne $netlist_net} {
            lappend misses "$name/$pin is on '$net' in the DEF, '$netlist_net' in the netlist"
        }
        if {![llength $netlist_users] && $users} {
            lappend misses "$name/$pin drives $net in the DEF, nothing in the netlist"
        }
    }
    if {[llength $boxes] == 2} {
        lassign $boxes first second
        set row NULL
        foreach candidate [$block getRows] {
            if {[[$candidate getBBox] yMin] == [lindex $first 1]} {
                set row $candidate
            }
        }
        if {[lindex $first 1] != [lindex $second 1] || $row eq "NULL"} {
            lappend misses [format "the pair lies in rows at %.2f and %.2f um, not in one" \
                [expr {double([lindex $first 1]) / $dbu}] [expr {double([lindex $second 1]) / $dbu}]]
        } elseif {[lindex $first 2] != [lindex $second 0] && [lindex $second 2] != [lindex $first 0]} {
            lappend misses [format "the pair is %.2f um apart, not abutting" \
                [expr {double(max([lindex $first 0], [lindex $second 0]) - min([lindex $first 2], [lindex $second 2])) / $dbu}]]
        } else {
            append path [format ", pair at (%.2f, %.2f) um" [expr {double(min([lindex $first 0], [lindex $second 0])) / $dbu}] \
                [expr {double([lindex $first 1]) / $dbu}]]
        }
    }
    if {[llength $misses]} {
        set complete 0
    }
    judge [expr {![llength $misses]}] "bit $bit: [expr {[llength $misses] ? [join $misses {; }] : $path}]"
}

set expected $::env(REVISION_VALUE)
if {$complete} {
    judge [expr {$value == $expected}] "metal revision $value from the ties, $expected in the RTL"
} else {
    judge 0 "metal revision not read, since a pair is incomplete; $expected in the RTL"
}

lappend report [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
file mkdir [file dirname $::env(REVISION_REPORT)]
set handle [open $::env(REVISION_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
exit [expr {$failures ? 1 : 0}]
