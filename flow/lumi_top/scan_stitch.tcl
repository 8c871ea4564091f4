source $::env(LUMI_ROOT)/flow/common/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pads fix every pin, so the flow skips its placement without pins. The chains are cut by location, so the
# cells are placed here first.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# PARTITION INPUTS
# Chain 2p+k runs through chain k of the p-th partition by name. The net on each partition's scan_in pin comes
# from the chain's scan-in pad.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    error "scan_stitch: no partition with scan_in pins"
}
set chain_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
    for {set k 0} {[$inst findITerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set pin [$inst findITerm "scan_in\[$k\]"]
        if {[$pin getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName]/scan_in\[$k\] is open"
        }
        lappend chain_pins $pin
    }
}
set chains [llength $chain_pins]

source $::env(LUMI_ROOT)/flow/lumi_top/clock_sources.tcl

set partition_clock [[lindex $partitions 0] findITerm clk_core]
if {$partition_clock eq "NULL" || [$partition_clock getNet] eq "NULL"} {
    error "scan_stitch: the partition's clk_core pin is open"
}
set core_tree [lindex [clock_of [$partition_clock getNet]] 0]

# SCAN FLOPS
# Fields: instance, x, y, tree, clock, falling, first synchronizer stage. The spare flops are scan flops too, but
# they hold no state and stay out of the chains, so they are left out by name.
set scan_masters [dict values $::scan_twins]
set flops {}
set spare_flops 0
set inverted_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    lassign [clock_of $clock_net] tree clock falling
    if {$falling && ![dict exists $inverted_nets $tree]} {
        dict set inverted_nets $tree $clock_net
    }
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y $tree $clock $falling [string match {*.stage1*} [$inst getName]]]
}
set flop_count [llength $flops]
puts "scan_stitch: $spare_flops spare flops left out by name"
if {$flop_count < 2 * $chains} {
    error "scan_stitch: $flop_count scan flops for $chains chains"
}
set base [expr {$flop_count / $chains}]
set extra [expr {$flop_count % $chains}]
set capacity {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend capacity [expr {$base + ($chain < $extra)}]
}

set by_tree [dict create]
foreach flop $flops {
    dict lappend by_tree [lindex $flop 3] $flop
    if {[lindex $flop 3] eq $core_tree && [lindex $flop 5]} {
        error "scan_stitch: [[lindex $flop 0] getName] is a falling-edge flop of the partitions' tree"
    }
}

# Splits flops into parts of equal count at the median of their wider side
proc split_by_location {members parts} {
    if {$parts <= 1} {
        return [list $members]
    }
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $members]
    set left [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $left / $parts)}]
    concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [split_by_location [lrange $sorted $cut end] [expr {$parts - $left}]]
}

proc centroid {members} {
    set x 0.0
    set y 0.0
    foreach flop $members {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# LEADING TREES
# The flops of every other tree are cut by location into as many pieces as they fill segments, and each piece
# leads the free chain whose partition input lies nearest.
set pin_points [lmap pin $chain_pins {centre [$pin getBBox]}]
set leads [lrepeat $chains ""]
set members [lrepeat $chains {}]
set pieces {}
dict for {tree tree_flops} $by_tree {
    if {$tree eq $core_tree} continue
    set parts [expr {([llength $tree_flops] + $base - 1) / $base}]
    foreach piece [split_by_location $tree_flops $parts] {
        lappend pieces [list $tree $piece]
    }
}
foreach entry [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $pieces] {
    lassign $entry tree piece
    lassign [centroid $piece] x y
    set best -1
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[lindex $leads $chain] ne ""} continue
        set length [distance $x $y {*}[lindex $pin_points $chain]]
        if {$best < 0 || $length < $best_length} {
            set best $chain
            set best_length $length
        }
    }
    if {$best < 0} {
        error "scan_stitch: more pieces of leading trees than chains"
    }
    lset leads $best $tree
    lset members $best $piece
}

# PARTITIONS' TREE
# The functional constraints bound clk_spi against clk_axi and clk_adc against clk_core, so a hop from spi_sck
# lands on clk_axi flops and a hop from adc_clk on clk_core flops. The clk_axi flops go first, to the chain led by
# spi_sck and then to chains without a hop, each to the nearest one with room.
set ::core_clock [dict get $::clock_sources $core_tree]
set landing [dict create spi_sck clk_axi]
set core_members [lrepeat $chains {}]
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend room [expr {[lindex $capacity $chain] - [llength [lindex $members $chain]]}]
}
set core_flops [dict get $by_tree $core_tree]
set plain_flops [lsearch -all -inline -index 4 -exact $core_flops $::core_clock]
set pairs {}
foreach flop [lsearch -all -inline -index 4 -not -exact $core_flops $::core_clock] {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set tree [lindex $leads $chain]
        set first [expr {[dict exists $landing $tree] && [dict get $landing $tree] eq [lindex $flop 4]}]
        if {$tree ne "" && !$first} continue
        set length [distance [lindex $flop 1] [lindex $flop 2] {*}[lindex $pin_points $chain]]
        lappend pairs [list [expr {!$first}] $length $chain $flop]
    }
}
# A flop that finds every chain it may join full goes to the nearest of them.
set taken [dict create]
set sorted [lsort -integer -index 0 [lsort -real -index 1 $pairs]]
foreach full {0 1} {
    foreach pair $sorted {
        lassign $pair later length chain flop
        set inst [lindex $flop 0]
        if {[dict exists $taken $inst] || (!$full && [lindex $room $chain] <= 0)} continue
        dict set taken $inst $chain
        lset core_members $chain [concat [lindex $core_members $chain] [list $flop]]
        lset room $chain [expr {[lindex $room $chain] - 1}]
    }
}
if {[dict size $taken] != [llength $core_flops] - [llength $plain_flops]} {
    error "scan_stitch: a clk_axi flop fits no chain"
}

# The clk_core flops are cut in halves along the wider spread of the chains' partition inputs, in proportion to
# the room left in the chains on either side, until each part belongs to one chain.
proc split_for_chains {members places} {
    if {[llength $places] == 1} {
        return [list [list [lindex $places 0 0] $members]]
    }
    set xs [lmap place $places {lindex $place 2}]
    set ys [lmap place $places {lindex $place 3}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -real -index [expr {$axis + 1}] $places]
    set half [expr {[llength $places] / 2}]
    set left [lrange $places 0 [expr {$half - 1}]]
    set count 0
    foreach place $left {
        incr count [lindex $place 1]
    }
    set sorted [lsort -real -index $axis $members]
    concat [split_for_chains [lrange $sorted 0 [expr {$count - 1}]] $left] \
        [split_for_chains [lrange $sorted $count end] [lrange $places $half end]]
}

set places {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend places [list $chain [expr {max(0, [lindex $room $chain])}] {*}[lindex $pin_points $chain]]
}
foreach part [split_for_chains $plain_flops $places] {
    lassign $part chain part_flops
    lset core_members $chain [concat [lindex $core_members $chain] $part_flops]
}

# ORDER
# Each group is walked from the point where the chain enters it, each time to the nearest flop not yet taken.
proc order_group {members x y} {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set path {}
    while {[llength $members]} {
        set best 0
        set best_length Inf
        set index 0
        foreach other_x $xs other_y $ys {
            set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$length < $best_length} {
                set best $index
                set best_length $length
            }
            incr index
        }
        lappend path [lindex $members $best]
        set x [lindex $xs $best]
        set y [lindex $ys $best]
        set members [lreplace $members $best $best]
        set xs [lreplace $xs $best $best]
        set ys [lreplace $ys $best $best]
    }
    return $path
}

# A synchronizer's first stage may feed only its second stage, so it never drives the hop flop or the
# partition's scan input. Such a flop at the end of its group changes place with the last flop before it.
proc end_clear_of_synchronizers {path} {
    set last [expr {[llength $path] - 1}]
    set swap $last
    while {$swap >= 0 && [lindex $path $swap 6]} {
        incr swap -1
    }
    if {$swap < 0} {
        error "scan_stitch: a group holds only first synchronizer stages"
    }
    if {$swap != $last} {
        set moved [lindex $path $swap]
        set path [lreplace $path $swap $swap]
        lappend path $moved
        puts "scan_stitch: [[lindex $moved 0] getName] moved behind the first synchronizer stage\
            [[lindex $path end-1 0] getName]"
    }
    return $path
}

# Top port behind the pad that drives a net, or else the driving pin
proc scan_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pad_pin [[$iterm getInst] getITerms] {
            set pad_net [$pad_pin getNet]
            if {$pad_net ne "NULL" && [$pad_net getSigType] eq "SIGNAL" && [llength [$pad_net getBTerms]]} {
                return [[lindex [$pad_net getBTerms] 0] getName]
            }
        }
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [$net getName]
}

# HOP FLOPS AND STITCH
set hop_master [$db findMaster sg13g2_dfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set total_length 0.0
set hop_count 0
set order_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set tree [lindex $leads $chain]
    set lead [lindex $members $chain]
    set falling [lsearch -all -inline -index 5 -integer $lead 1]
    set rising [lsearch -all -inline -index 5 -integer $lead 0]
    set core [lindex $core_members $chain]
    if {![llength $core]} {
        error "scan_stitch: chain $chain holds no flop of the partitions' tree"
    }

    # Negative-edge flops lead and the hop follows the leading tree. Of the partitions' tree, clk_axi comes
    # before clk_core.
    set groups {}
    set ends {}
    foreach group [list $falling $rising [lsearch -all -inline -index 4 -not -exact $core $::core_clock] \
            [lsearch -all -inline -index 4 -exact $core $::core_clock]] last [list [expr {![llength $rising]}] 1 0 0] {
        if {[llength $group]} {
            lappend groups $group
            lappend ends $last
        }
    }
    lset ends end 1
    set pin [lindex $chain_pins $chain]
    set entry [lindex $pin_points $chain]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set entry [centre [[$iterm getInst] getBBox]]
        }
    }
    set path {}
    set hop_after -1
    foreach group $groups last $ends {
        set ordered [order_group $group {*}$entry]
        if {$last} {
            set ordered [end_clear_of_synchronizers $ordered]
        }
        lappend path {*}$ordered
        set entry [lrange [lindex $path end] 1 2]
        if {$tree ne "" && $hop_after < 0 && [llength $path] == [llength $lead]} {
            set hop_after [expr {[llength $path] - 1}]
        }
    }

    set previous [$pin getNet]
    lappend order_lines "chain $chain" "in [scan_source $previous]"
    $pin disconnect
    set length 0.0
    set last_point {}
    set hop_name "-"
    set position -1
    foreach flop $path {
        incr position
        set inst [lindex $flop 0]
        lappend order_lines "flop [regsub -all {\\(.)} [$inst getName] {\1}]"
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
        set point [lrange $flop 1 2]
        if {[llength $last_point]} {
            set length [expr {$length + [distance {*}$last_point {*}$point]}]
        }
        set last_point $point

        # The hop flop shifts on the falling edge of the leading tree, half a shift period before the
        # partitions' tree takes its bit.
        if {$position == $hop_after} {
            if {![dict exists $inverted_nets $tree]} {
                error "scan_stitch: $tree has no inverted clock net for the hop flop"
            }
            incr hop_count
            set hop_name "scan_hop_$chain"
            lappend order_lines "hop $hop_name"
            set hop [odb::dbInst_create $block $hop_master $hop_name]
            set tie [odb::dbInst_create $block $tie_master "${hop_name}_tie"]
            set reset [odb::dbNet_create $block "${hop_name}_reset"]
            [$tie findITerm L_HI] connect $reset
            [$hop findITerm RESET_B] connect $reset
            [$hop findITerm CLK] connect [dict get $inverted_nets $tree]
            [$hop findITerm D] connect $previous
            set previous [odb::dbNet_create $block "${hop_name}_q"]
            [$hop findITerm Q] connect $previous
            lassign [centroid [list $flop [lindex $path [expr {$position + 1}]]]] x y
            foreach cell [list $hop $tie] offset {0 12} {
                $cell setLocation [expr {round(($x + $offset) * $::dbu)}] [expr {round($y * $::dbu)}]
                $cell setPlacementStatus PLACED
            }
        }
    }
    $pin connect $previous
    lappend order_lines "out [[$pin getInst] getName]/[[$pin getMTerm] getName]"

    set counts [dict create]
    foreach flop $path {
        dict incr counts [lindex $flop 4]
        dict incr counts "[lindex $flop 4] falling" [lindex $flop 5]
    }
    set clocks {}
    dict for {clock count} $counts {
        if {![string match {* falling} $clock]} {
            set down [dict get $counts "$clock falling"]
            lappend clocks [expr {$down ? "$clock $count ($down falling)" : "$clock $count"}]
        }
    }
    set hop_text [expr {$hop_name eq "-" ? "no hop" : "hop $hop_name on [lindex $lead 0 4] falling"}]
    puts [format "scan_stitch: chain %d %d flops, %s, %s, into %s, ends on %s, %.0f um between flops" $chain \
        [llength $path] [join $clocks ", "] $hop_text [[$pin getInst] getName]/[[$pin getMTerm] getName] \
        [[lindex $path end 0] getName] $length]
    set total_length [expr {$total_length + $length}]
}
puts [format "scan_stitch: %d flops in %d chains, %d hop flops, %.0f um between flops" \
    $flop_count $chains $hop_count $total_length]

# CHAIN ORDER
# Names are written as the routed netlist spells them, without the database's escapes.
set order [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $order [join $order_lines "\n"]
close $order
