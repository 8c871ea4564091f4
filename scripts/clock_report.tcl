# An error anywhere ends the report with status 2, so that a report that could not be made never reads as a pass.
if {![info exists report_inside]} {
    set report_inside 1
    if {[catch {source [info script]} message]} {
        puts "CLOCK REPORT: CAN'T RUN, $message"
        exit 2
    }
    exit $::report_status
}

foreach name {REPORT_DB REPORT_LIBS REPORT_SDC REPORT_RC REPORT_RULES REPORT_CLOCK REPORT_PARTITION REPORT_SPREAD
        REPORT_SPARE_RADIUS REPORT_SPARE_SKEW REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list $::env(REPORT_DB) {*}$::env(REPORT_LIBS) $::env(REPORT_SDC) $::env(REPORT_RC) $::env(REPORT_RULES)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}
set clock_name $::env(REPORT_CLOCK)
set partition_master $::env(REPORT_PARTITION)

# DESIGN AT THE SLOW CORNER
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(REPORT_RC)
if {[design_is_routed]} {
    set wires "extracted"
    extract_parasitics -for_timing -ext_model_file $::env(REPORT_RULES)
} else {
    set wires "estimated from placement"
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    error "no clock $clock_name"
}
set period [get_property $clock period]
set sources [get_property $clock sources]
if {[llength $sources] != 1} {
    error "$clock_name has [llength $sources] sources, not one port"
}
set port [$block findBTerm [get_full_name [lindex $sources 0]]]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$clock_name does not start at a connected port"
}

# TREE WALK
# Each sink keeps its depth in buffers and inverters from the pad, whether an odd number of inverters lies on its
# way (a falling-edge register), and whether it sits behind a clock gate.
set sinks {}
set tree_cells 0
set single_load 0
set gates 0
set pending [list [list [$port getNet] 0 0 0 ""]]
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth inverted gated end
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        switch -glob $master_name {
            bondpad_* - sg13g2_antennanp {}
            sg13g2_IOPadIn {
                lappend pending [list [[$inst findITerm p2c] getNet] $depth $inverted $gated $end]
            }
            sg13g2_buf_* - sg13g2_inv_* {
                set inverter [string match sg13g2_inv_* $master_name]
                set output [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
                incr tree_cells
                set loads [llength [lsearch -all [lmap load [$output getITerms] {$load isInputSignal}] 1]]
                if {$loads == 1} {
                    incr single_load
                }
                set below [expr {[string match clk_trunk_tap_* [$inst getName]] ? [$inst getName] : $end}]
                lappend pending [list $output [expr {$depth + 1}] [expr {$inverted ^ $inverter}] $gated $below]
            }
            sg13g2_*lgcp_* {
                if {$pin_name ne "CLK"} continue
                incr gates
                lappend pending [list [[$inst findITerm GCLK] getNet] $depth $inverted 1 $end]
            }
            default {
                if {[$master isBlock] || [$master isSequential]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend sinks [list "[$inst getName]/$pin_name" $master_name $depth $inverted $gated $x $y \
                        [string match spare_* [$inst getName]] $net $end]
                } else {
                    error "clock net [$net getName] reaches [$inst getName] ($master_name), which the walk can't pass"
                }
            }
        }
    }
}

# ARRIVALS
# Latency is the late clock arrival at the pin, derates included, less the time of the source edge that clocks it.
proc latency_of {pin inverted} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at $pin"
    }
    return [expr {$arrival - ($inverted ? $::period / 2.0 : 0.0)}]
}

set groups [dict create]
set partition_pins [dict create]
set spares {}
set deepest 0
set deepest_pin ""
foreach sink $sinks {
    lassign $sink pin master_name depth inverted gated x y spare net end
    if {$depth > $deepest} {
        set deepest $depth
        set deepest_pin $pin
    }
    set latency [latency_of $pin $inverted]
    if {$master_name eq $partition_master} {
        dict set partition_pins $pin [list $latency $depth]
        continue
    }
    if {$spare} {
        lappend spares [list $pin $latency $x $y $net $end]
        continue
    }
    if {[[[ord::get_db] findMaster $master_name] isBlock]} {
        set group "SRAM clock pins"
    } elseif {$gated} {
        set group "gated registers"
    } else {
        set group "registers"
    }
    dict lappend groups $group $latency
}
if {[dict size $partition_pins] == 0} {
    error "the tree of $clock_name reaches no $partition_master"
}

# REPORT
set lines {}
lappend lines [format "clock %s at the slow corner, wires %s, period %.3f ns" $clock_name $wires $period]
lappend lines [format "%-32s %10s %6s" "partition clock pin" "latency" "depth"]
foreach pin [lsort [dict keys $partition_pins]] {
    lassign [dict get $partition_pins $pin] latency depth
    lappend lines [format "%-32s %10.3f %6d" $pin $latency $depth]
}
set pin_latencies [lmap {pin value} $partition_pins {lindex $value 0}]
set pin_low [tcl::mathfunc::min {*}$pin_latencies]
set pin_high [tcl::mathfunc::max {*}$pin_latencies]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_latencies] / [llength $pin_latencies]}]
set pin_spread [expr {$pin_high - $pin_low}]
lappend lines [format "partition clock pins: spread %.3f ns, mean %.3f ns, limit %.3f ns" $pin_spread $pin_mean \
    $::env(REPORT_SPREAD)]
lappend lines [format "%-24s %6s %8s %8s %8s %8s" "top sinks" "count" "min" "max" "mean" "spread"]
foreach group {registers "SRAM clock pins" "gated registers"} {
    if {![dict exists $groups $group]} continue
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $low $high $mean \
        [expr {$high - $low}]]
    if {$group eq "registers"} {
        lappend lines [format "registers ahead of partition clock pins: %.3f ns on the means" [expr {$mean - $pin_mean}]]
    }
}
lappend lines [format "tree: %d buffers and inverters, %d with a single load, %d clock gates, depth %d (%s)" \
    $tree_cells $single_load $gates $deepest $deepest_pin]

# SPARE FLOPS
# A spare flop must hang on a leaf net of the tree, one that drives no further tree cell, and lie within the tree
# builder's skew bound, REPORT_SPARE_SKEW, of every other sink below the same trunk end, whose tree the builder
# balanced with it. How far it lies outside the range of those sinks, and of the sinks within REPORT_SPARE_RADIUS
# of it (or the nearest eight), is noted.
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|[a-z]*lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc range_margin {latency times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low $high [expr {min($latency - $low, $high - $latency)}]]
}

set spare_faults {}
if {[llength $spares]} {
    set radius [expr {$::env(REPORT_SPARE_RADIUS) * [$block getDbUnitsPerMicron]}]
    set skew $::env(REPORT_SPARE_SKEW)
    set others [lmap sink $sinks {
        lassign $sink pin master_name depth inverted gated x y spare net end
        if {$spare || $master_name eq $partition_master} continue
        list [latency_of $pin $inverted] $x $y $end
    }]
    set leaves 0
    set within 0
    set end_margin Inf
    set near_margin Inf
    foreach item $spares {
        lassign $item pin latency x y net end
        if {[leaf_net $net]} {
            incr leaves
        } else {
            lappend spare_faults "$pin hangs on [$net getName], which drives further tree cells"
        }
        set same_end [lmap other $others {
            if {[lindex $other 3] ne $end} continue
            lindex $other 0
        }]
        if {$end eq "" || ![llength $same_end]} {
            lappend spare_faults "$pin lies below no trunk end with other sinks"
            continue
        }
        lassign [range_margin $latency $same_end] low high margin
        set end_margin [expr {min($end_margin, $margin)}]
        if {$margin >= 0} {
            incr within
        }
        if {$latency < $high - $skew || $latency > $low + $skew} {
            lappend spare_faults [format "%s at %.3f ns lies more than %.3f ns from one of the %d other sinks below\
                %s, %.3f to %.3f ns" $pin $latency $skew [llength $same_end] $end $low $high]
        }
        set by_distance [lsort -real -index 0 [lmap other $others {
            list [expr {hypot([lindex $other 1] - $x, [lindex $other 2] - $y)}] [lindex $other 0]
        }]]
        set near [lmap entry $by_distance {
            if {[lindex $entry 0] > $radius} break
            lindex $entry 1
        }]
        if {[llength $near] < 8} {
            set near [lmap entry [lrange $by_distance 0 7] {lindex $entry 1}]
        }
        set near_margin [expr {min($near_margin, [lindex [range_margin $latency $near] 2])}]
    }
    set times [lmap item $spares {lindex $item 1}]
    lappend lines [format "spare flops %d, on leaf nets %d, latency %.3f to %.3f ns" [llength $spares] $leaves \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend lines [format "spare flops within the range of the other sinks below their trunk end %d of %d, the\
        furthest %.3f ns outside" $within [llength $spares] [expr {max(0.0, -$end_margin)}]]
    lappend lines [format "spare flops against the sinks near them: the furthest %.3f ns outside their range" \
        [expr {max(0.0, -$near_margin)}]]
}

set ::report_status 0
foreach fault $spare_faults {
    lappend lines "FAIL spare flop $fault"
    set ::report_status 1
}
if {[llength $spares] && ![llength $spare_faults]} {
    lappend lines "PASS spare flops"
}
if {$pin_spread > $::env(REPORT_SPREAD)} {
    lappend lines [format "FAIL partition clock pins spread over %.3f ns, more than %.3f ns" $pin_spread \
        $::env(REPORT_SPREAD)]
    set ::report_status 1
} else {
    lappend lines "PASS partition clock pins"
}

set handle [open $::env(REPORT_FILE) w]
foreach line $lines {
    puts $handle $line
    puts "CLOCK $line"
}
close $handle
