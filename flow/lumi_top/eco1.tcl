# FLAGS.FIFO_ERROR AND METAL REVISION 1
# A change of connections on the routed top of release 1.1. Spare cells of the cluster nearest the register logic
# take the new flag and its read term, metal revision bit 0 moves to its tie-high, and only the new connections are
# routed. No cell is added, removed, resized or moved.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

# Instance NAME, where the router's names escape brackets and a register's name goes on after a dollar sign.
proc find_inst {name} {
    set found {}
    set length [string length $name]
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string equal -length $length $plain $name] &&
            ([string length $plain] == $length || [string index $plain $length] eq "\$")} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances named $name, not one"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] drives no net"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Routing layers of a net's wiring, lowest first.
proc wire_layers {net} {
    set levels {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layers [list [$decoder getLayer]]
        if {$operation == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch -exact $levels [$layer getRoutingLevel]] < 0} {
                lappend levels [$layer getRoutingLevel]
            }
        }
    }
    set names {}
    foreach level [lsort -integer $levels] {
        lappend names [[[$::block getTech] findRoutingLayer $level] getName]
    }
    return $names
}

proc highest_level {net} {
    set layers [wire_layers $net]
    if {[llength $layers] == 0} {
        return 1
    }
    return [[[$::block getTech] findLayer [lindex $layers end]] getRoutingLevel]
}

# REGISTERS
# The flag registers keep their names through synthesis and layout.
set flags {}
foreach bit {0 1 2 3 4 5} {
    lappend flags [find_inst "u_core.u_regs.flags\[$bit\]"]
}
set read_register [find_inst {u_core.u_regs.s_reg_rdata[6]}]
set link_register [find_inst u_receive.link_fault]
set link_fault [output_net $link_register]
set write_data [output_net [find_inst {u_spi_bridge.u_master.m_axi_wdata[6]}]]

# FLAGS DECODE
# Each flag's read term is an AND-OR gate that takes the flag with the FLAGS select, which also holds the mapped
# address term. The select is the flag's partner in such a gate for at least four flags.
set votes [dict create]
foreach flag [lrange $flags 1 end] {
    set flag_net [output_net $flag]
    foreach iterm [$flag_net getITerms] {
        set load [$iterm getInst]
        if {![string match sg13g2_a22oi* [master_of $load]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
        dict incr votes [[[$load findITerm $partner] getNet] getName]
    }
}
set select NULL
dict for {name count} $votes {
    if {$count >= 4} {
        if {$select ne "NULL"} {
            error "eco: two nets pass as the FLAGS select"
        }
        set select [$block findNet $name]
    }
}
if {$select eq "NULL"} {
    error "eco: no FLAGS select found"
}

# The clearing write is the select ANDed with the write commit; its inverse reaches the next state of every flag.
set commit NULL
foreach iterm [$select getITerms] {
    set load [$iterm getInst]
    if {[string match sg13g2_and2* [master_of $load]]} {
        set candidate [output_net $load]
        set inverse_loads 0
        foreach next_iterm [$candidate getITerms] {
            set inverter [$next_iterm getInst]
            if {[string match sg13g2_inv* [master_of $inverter]] && [$next_iterm isInputSignal]} {
                set inverse_loads [llength [[output_net $inverter] getITerms]]
            }
        }
        if {$inverse_loads == 7} {
            set commit $candidate
        }
    }
}
if {$commit eq "NULL"} {
    error "eco: no FLAGS write commit found"
}

# READ DATA BIT 6
# The register loads its value through an AND-OR gate, whose other pair holds the register itself. The value's net
# drives that pin alone; the load enable is shared with the other bits.
set read_gate [driver [[$read_register findITerm D] getNet]]
if {[string match sg13g2_inv* [master_of $read_gate]]} {
    set read_gate [driver [lindex [input_nets $read_gate] 0]]
}
if {![string match sg13g2_a22oi* [master_of $read_gate]]} {
    error "eco: read data bit 6 is not loaded through an AND-OR gate"
}
set register_net [output_net $read_register]
set pairs {{A1 A2} {B1 B2}}
set value_pin NULL
foreach pair $pairs {
    set nets {}
    foreach pin $pair {
        lappend nets [[$read_gate findITerm $pin] getNet]
    }
    if {[lsearch -exact $nets $register_net] >= 0} {
        continue
    }
    foreach pin $pair {
        set net [[$read_gate findITerm $pin] getNet]
        if {[llength [$net getITerms]] == 2} {
            set value_pin [$read_gate findITerm $pin]
        }
    }
}
if {$value_pin eq "NULL"} {
    error "eco: no single-load value pin on [$read_gate getName]"
}
set value [$value_pin getNet]

# RESET
# The flop takes the reset of the flag registers from a leaf with room under the fanout limit of 8.
set reset_leaves {}
foreach flag $flags {
    set net [[$flag findITerm RESET_B] getNet]
    if {[lsearch -exact $reset_leaves $net] < 0 && [llength [$net getITerms]] <= 8} {
        lappend reset_leaves $net
    }
}
if {[llength $reset_leaves] == 0} {
    error "eco: every reset leaf of the flags is full"
}

note "FLAGS select [$select getName], write commit [$commit getName], read value [$value getName] on [$read_gate getName]/[[$value_pin getMTerm] getName]"
note "link fault [$link_fault getName], write data bit 6 [$write_data getName]"

# CLUSTER
# The cluster nearest the cells that drive the flag's inputs and the read term.
set anchors [list [driver $commit] [driver $select] [driver $write_data] [driver $link_fault] $read_gate \
    [driver $value] {*}$flags]
set sum_x 0
set sum_y 0
foreach inst $anchors {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
set cluster ""
set best 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_ff0$} [$inst getName] -> name]} {
        set gap [distance [centre $inst] $middle]
        if {$cluster eq "" || $gap < $best} {
            set cluster $name
            set best $gap
        }
    }
}
if {$cluster eq ""} {
    error "eco: no spare cluster"
}
if {[info exists ::env(ECO_CLUSTER)] && $::env(ECO_CLUSTER) ne ""} {
    set cluster $::env(ECO_CLUSTER)
    set best [distance [centre [$block findInst ${cluster}_ff0]] $middle]
}
note "register logic centred at ([microns [lindex $middle 0]], [microns [lindex $middle 1]]) um, cluster $cluster [microns $best] um away"

set reset ""
set best 0
foreach net $reset_leaves {
    set gap [distance [centre [driver $net]] [centre [$block findInst ${cluster}_ff0]]]
    if {$reset eq "" || $gap < $best} {
        set reset $net
        set best $gap
    }
}

# WIRING SHAPES
# Every wire and via box of the signal nets, by net, to count what the change adds and removes on each layer.
proc wiring_shapes {} {
    set shapes [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set list {}
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getBottomLayer] getUpperLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            lappend list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set shapes [$net getName] [lsort $list]
    }
    return $shapes
}

set shapes_before [wiring_shapes]

# CONNECTIONS
# Spares, their tie nets and the revision ties are dont_touch, which also refuses a change of connection. The flag
# is lifted for the change and set again before the database is written.
set released {}
set changed {}
set new_nets {}
set gaining {}
set used {}

proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc spare {role} {
    set inst [$::block findInst ${::cluster}_$role]
    if {$inst eq "NULL"} {
        error "eco: ${::cluster}_$role is missing"
    }
    if {[lsearch -exact $::used $inst] < 0} {
        lappend ::used $inst
    }
    release $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    lappend ::new_nets $net
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    release $old
    release $net
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::changed $old
    }
    $iterm connect $net
    if {[lsearch -exact $::new_nets $net] < 0 && [lsearch -exact $::gaining $net] < 0} {
        lappend ::gaining $net
    }
    note "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

set flop [spare ff0]
set clear_gate [spare nand0]
set next_gate [spare aoi0]
set next_inverter [spare inv0]
set read_mux [spare mux0]

set flag_net [new_net u_core.u_regs.fifo_error]
set keep_net [new_net u_core.u_regs.fifo_error_keep]
set next_low_net [new_net u_core.u_regs.fifo_error_next_n]
set next_net [new_net u_core.u_regs.fifo_error_next]
set read_net [new_net u_core.u_regs.read_value_6]

note "next state: fifo_error <= link_fault | (fifo_error & ~(commit & wdata\[6\]))"
attach $clear_gate A $commit
attach $clear_gate B $write_data
[$clear_gate findITerm Y] connect $keep_net
attach $next_gate A1 $flag_net
attach $next_gate A2 $keep_net
# A branch of the link fault's net would join its wiring on Metal4. The second spare flop then copies the link fault
# register, from the same next state and reset, and its output joins the flag's logic in the five masks.
if {[highest_level $link_fault] > 3} {
    set copy [spare ff1]
    set fault_net [new_net u_receive.link_fault_copy]
    set link_reset [[$link_register findITerm RESET_B] getNet]
    if {[llength [$link_reset getITerms]] > 8} {
        set link_reset ""
        foreach net $reset_leaves {
            if {[llength [$net getITerms]] <= 8} {
                set link_reset $net
            }
        }
        if {$link_reset eq ""} {
            error "eco: no reset leaf with room for the link fault copy"
        }
    }
    note "link fault: [$link_fault getName] is wired up to routing level [highest_level $link_fault], so a copy of its register takes the tap"
    attach $copy D [[$link_register findITerm D] getNet]
    attach $copy RESET_B $link_reset
    [$copy findITerm Q] connect $fault_net
} else {
    set fault_net $link_fault
}
attach $next_gate B1 $fault_net
[$next_gate findITerm Y] connect $next_low_net
attach $next_inverter A $next_low_net
[$next_inverter findITerm Y] connect $next_net
attach $flop D $next_net
attach $flop RESET_B $reset
[$flop findITerm Q] connect $flag_net

# The FLAGS select picks the flag, since bit 6 of the read value is low whenever FLAGS is addressed.
note "read data bit 6: value <= select ? fifo_error : value"
attach $read_mux A0 $value
attach $read_mux A1 $flag_net
attach $read_mux S $select
[$read_mux findITerm X] connect $read_net
attach $read_gate [[$value_pin getMTerm] getName] $read_net

# METAL REVISION BIT 0
# The bit's net moves to the tie-high cell of its pair, and the tie-low cell takes the open net of the tie-high.
set tie_low [find_inst {u_core.u_regs.u_metal_revision.g_bit[0].u_tie_lo}]
set tie_high [find_inst {u_core.u_regs.u_metal_revision.g_bit[0].u_tie_hi}]
set bit_net [[$tie_low findITerm L_LO] getNet]
set open_net [[$tie_high findITerm L_HI] getNet]
foreach object [list $tie_low $tie_high $bit_net $open_net] {
    release $object
}
[$tie_high findITerm L_HI] disconnect
[$tie_low findITerm L_LO] disconnect
[$tie_high findITerm L_HI] connect $bit_net
[$tie_low findITerm L_LO] connect $open_net
lappend gaining $bit_net
lappend changed $open_net
note "  revision bit 0: [$bit_net getName] moved from [$tie_low getName]/L_LO to [$tie_high getName]/L_HI"

# ROUTING RANGES
# New nets and nets whose wiring lies in the five masks keep to Metal1 to Metal3, and the router adds only the new
# branches to their wiring. A range below a net's wiring would have it routed anew, so a net wired above Metal3
# keeps a range up to its own highest layer.

note "touched nets and their base wiring:"
foreach net [lsort -unique [concat $gaining $changed]] {
    note "  [$net getName]: [expr {[llength [wire_layers $net]] ? [join [wire_layers $net] {, }] : {no wiring}}]"
}
foreach net [lsort -unique [concat $new_nets $gaining $changed]] {
    set level [expr {max(3, [highest_level $net])}]
    set top [[[$block getTech] findRoutingLayer $level] getName]
    set_net_routing -layers Metal1-$top $net
    if {$level > 3} {
        note "  [$net getName] is wired up to $top and keeps that range"
    }
}
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# SHAPES ADDED AND REMOVED
set shapes_after [wiring_shapes]
set added [dict create]
set removed [dict create]
set rewired {}
set handle [open $::env(ECO_NEW_SHAPES) w]
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
    set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
    set new [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : {}}]
    if {$old eq $new} {
        continue
    }
    lappend rewired $name
    foreach item $new {
        if {[lsearch -sorted -exact $old $item] < 0} {
            dict incr added [lindex $item 0]
            puts $handle [list $name {*}$item]
        }
    }
    foreach item $old {
        if {[lsearch -sorted -exact $new $item] < 0} {
            dict incr removed [lindex $item 0]
        }
    }
}
close $handle
note "nets with changed wiring: [llength $rewired]"
note "shapes by layer (added, removed):"
foreach layer [[$block getTech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT} || ([$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 &&
        ([$layer getLowerLayer] eq "NULL" || [[$layer getLowerLayer] getType] ne "ROUTING"))} {
        continue
    }
    set plus [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set minus [expr {[dict exists $removed $name] ? [dict get $removed $name] : 0}]
    note [format "  %-10s %5d %5d" $name $plus $minus]
}

foreach object $released {
    $object setDoNotTouch 1
}
foreach net $new_nets {
    $net setDoNotTouch 1
}

# USED SPARES
set handle [open $::env(ECO_USED_SPARES) w]
foreach inst $used {
    puts $handle [$inst getName]
}
close $handle
note "spares used: [join [lmap inst $used {$inst getName}] {, }]"
close $report

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
