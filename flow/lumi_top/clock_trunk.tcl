# CLK_CORE TRUNK
# The trunk runs from the north pad down the north arm to the centre of the cross, and from there as an H to the
# four partition clock pins and as a cross to the four bank pairs. Its buffers are placed here, each sink of the
# pad's net moves to the nearest trunk end, and the tree builder then builds only below those ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The source port of a clock, and the net that its input pad drives into the core.
proc pad_net {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    error "clock_trunk: no input pad on the port of $clock"
}

set root [pad_net clk_core]

# FLOORPLAN
set quads [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(QUAD_MASTER)} {
        dict set quads [$inst getName] $inst
    } elseif {$master eq $::env(TOP_SRAM) &&
            [regexp {g_bank\\?\[([0-3])\\?\]\.u_bank\.u_ram([01])\.} [$inst getName] -> bank buffer]} {
        dict set srams $bank $buffer $inst
    }
}
if {[dict size $quads] != 4 || [dict size $srams] != 4} {
    error "clock_trunk: expected four partitions and four bank pairs"
}

# The centre square lies between the partitions' inner corners.
set centre_x0 [tcl::mathfunc::min {*}[lmap inst [dict values $quads] {lindex [box_of $inst] 2}]]
set centre_x1 [tcl::mathfunc::max {*}[lmap inst [dict values $quads] {lindex [box_of $inst] 0}]]
set centre_y0 [tcl::mathfunc::min {*}[lmap inst [dict values $quads] {lindex [box_of $inst] 3}]]
set centre_y1 [tcl::mathfunc::max {*}[lmap inst [dict values $quads] {lindex [box_of $inst] 1}]]
set centre_x [expr {($centre_x0 + $centre_x1) / 2}]
set centre_y [expr {($centre_y0 + $centre_y1) / 2}]

# Each bank pair's strip is the gap between its two SRAMs, and its tap stands in the strip at the clock pins.
set strips [dict create]
set pairs [dict create]
foreach bank {0 1 2 3} {
    lassign [box_of [dict get $srams $bank 0]] x0 y0 x1 y1
    lassign [box_of [dict get $srams $bank 1]] u0 v0 u1 v1
    dict set pairs $bank [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    set clock_x [lindex [[[dict get $srams $bank 0] findITerm A_CLK] getAvgXY] 1]
    dict set strips $bank [list [expr {min($x0, $u0)}] [expr {min($v1, $y1)}] [expr {max($x1, $u1)}] \
        [expr {max($y0, $v0)}] $clock_x]
}

# TRUNK CELLS
set trunk_cells {}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

# The pad's net keeps its sinks until each has its trunk end. A first buffer on it takes the whole net, and each
# later one is put on the net of the buffer it hangs from, with no loads, and gets its loads by reconnection.
proc hang {name cell x y parent} {
    upvar 1 trunk_cells cells
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master clk_trunk_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [output_net $parent]
    [$inst findITerm X] connect $net
    lappend cells $inst
    return $inst
}

# A buffer on a pad's net in a bank pair's strip, at the pair's clock pins, which takes every sink of the net.
proc strip_buffer {strip net buffer_name net_name} {
    upvar 1 trunk_cells cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $strip x0 y0 x1 y1 clock_x
    set location [list [expr {double($clock_x) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location $location \
        -buffer_name $buffer_name -net_name $net_name]
    set inst [$block findInst [get_full_name $buffer]]
    lappend cells $inst
    return $inst
}

# NORTH ARM
# The north mouth takes no cells, so the first buffer stands in the north pair's strip and the pad's wire crosses
# the outer SRAM. The buffers in a fenced strip join its fence.
set north_strip [strip_buffer [dict get $strips 0] $root clk_trunk_north clknet_trunk_north]
set stem [hang stem sg13g2_buf_16 $centre_x [expr {$centre_y1 - round(20 * $dbu)}] $north_strip]
set centre [hang centre sg13g2_buf_16 $centre_x $centre_y $stem]

# PARTITION H
set quarter_x [expr {($centre_x1 - $centre_x0) / 4}]
set inset [expr {round(40 * $dbu)}]
set bars [dict create]
foreach side {west east} sign {-1 1} {
    dict set bars $side [hang bar_$side sg13g2_buf_16 [expr {$centre_x + $sign * $quarter_x}] $centre_y $centre]
}
set quad_taps [dict create]
foreach {name quad} $quads {
    set pin [[$quad getMaster] findMTerm clk_core]
    if {$pin eq "NULL"} {
        error "clock_trunk: $name has no clk_core pin"
    }
    lassign [[$quad findITerm clk_core] getAvgXY] found x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set tap_x [expr {$x < $centre_x ? $centre_x0 + $inset : $centre_x1 - $inset}]
    set tap_y [expr {$y < $centre_y ? $centre_y0 + $inset : $centre_y1 - $inset}]
    dict set quad_taps $name [hang tap_$name sg13g2_buf_8 $tap_x $tap_y [dict get $bars $side]]
}

# BANK CROSS
set arms [hang arms sg13g2_buf_16 $centre_x $centre_y $centre]
set bank_taps [dict create]
foreach bank {0 1 2 3} {
    lassign [dict get $strips $bank] x0 y0 x1 y1 clock_x
    if {$bank in {0 2}} {
        set tap_x $clock_x
        set tap_y [expr {($y0 + $y1) / 2}]
        set arm_x $centre_x
        set arm_y [expr {$bank == 0 ? $centre_y1 - $inset : $centre_y0 + $inset}]
    } else {
        set tap_x $clock_x
        set tap_y [expr {($y0 + $y1) / 2}]
        set arm_x [expr {$bank == 1 ? $centre_x1 - $inset : $centre_x0 + $inset}]
        set arm_y $centre_y
    }
    set arm [hang arm_$bank sg13g2_buf_16 $arm_x $arm_y $arms]
    dict set bank_taps $bank [hang tap_bank$bank sg13g2_buf_8 $tap_x $tap_y $arm]
}
set centre_tap [hang tap_centre sg13g2_buf_16 $centre_x $centre_y $centre]

# CLOCK GATES
# The tree builder does not balance a gate's tree against the registers beside it. Each gate therefore takes the
# clock from a tap of its own at the centre, about one tree ahead of the free registers.
set gate_taps [dict create]
foreach iterm [[output_net $north_strip] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *lgcp* [[$inst getMaster] getName]]} {
        dict set gate_taps [$inst getName] [hang tap_gate[dict size $gate_taps] sg13g2_buf_8 $centre_x $centre_y $centre]
    }
}

# SINKS TO TAPS
# A partition goes to its own tap, a clock gate to its own, a sink within a bank pair to that pair's tap, and
# every other sink to the centre tap. The pair's outline counts, not the strip's, because an SRAM's clock pin
# lies just inside the SRAM. The outline reaches on to the core's edge away from the centre, since a sink out
# there, such as a spare flop beside the west or east pads, lies nearer the pair's tap than the centre's.
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set core [$block getCoreArea]
foreach bank {0 1 2 3} {
    lassign [dict get $pairs $bank] x0 y0 x1 y1
    if {$x1 <= $centre_x0} {
        set x0 [$core xMin]
    } elseif {$x0 >= $centre_x1} {
        set x1 [$core xMax]
    } elseif {$y1 <= $centre_y0} {
        set y0 [$core yMin]
    } else {
        set y1 [$core yMax]
    }
    dict set pairs $bank [list $x0 $y0 $x1 $y1]
}
set moved [dict create]
foreach iterm [[output_net $north_strip] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_cells $inst] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    if {[dict exists $quad_taps [$inst getName]]} {
        set tap [dict get $quad_taps [$inst getName]]
    } elseif {[dict exists $gate_taps [$inst getName]]} {
        set tap [dict get $gate_taps [$inst getName]]
    } else {
        set tap $centre_tap
        foreach bank {0 1 2 3} {
            if {[in_box $x $y [dict get $pairs $bank]]} {
                set tap [dict get $bank_taps $bank]
            }
        }
    }
    $iterm disconnect
    $iterm connect [output_net $tap]
    dict incr moved [$tap getName]
}
dict for {tap count} $moved {
    puts "clock trunk: $count sinks on $tap"
}

# CLK_ADC TAPS
# The tree builder does not balance the FIFO slots' gated trees against the other clk_adc registers either, and
# with the slots' 1,040 registers behind their gates the capture registers came 0.8 ns ahead of the clock's mean
# at the slow corner. A buffer in the south pair's strip therefore feeds two taps: one at the slot gates, which
# it drives alone, and one beside itself for every other sink, whose tree the builder makes.
set adc_root [pad_net clk_adc]
set adc_south [strip_buffer [dict get $strips 2] $adc_root clk_adc_south clknet_adc_south]
set adc_gates {}
foreach iterm [[output_net $adc_south] getITerms] {
    if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend adc_gates $iterm
    }
}
if {[llength $adc_gates] == 0 || [llength $adc_gates] > 8} {
    error "clock_trunk: [llength $adc_gates] clock gates on clk_adc"
}
set gate_x 0
set gate_y 0
foreach iterm $adc_gates {
    lassign [$iterm getAvgXY] found x y
    incr gate_x [expr {$x / [llength $adc_gates]}]
    incr gate_y [expr {$y / [llength $adc_gates]}]
}
lassign [$adc_south getLocation] south_x south_y
set adc_gate_tap [hang adc_tap_gates sg13g2_buf_8 $gate_x $gate_y $adc_south]
set adc_free_tap [hang adc_tap_free sg13g2_buf_16 $south_x $south_y $adc_south]
foreach iterm [[output_net $adc_south] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $adc_gate_tap || $inst eq $adc_free_tap} continue
    set tap [expr {$iterm in $adc_gates ? $adc_gate_tap : $adc_free_tap}]
    $iterm disconnect
    $iterm connect [output_net $tap]
    dict incr moved [$tap getName]
}
puts "clock trunk: [dict get $moved [$adc_gate_tap getName]] sinks on [$adc_gate_tap getName],\
    [dict get $moved [$adc_free_tap getName]] on [$adc_free_tap getName]"

# FENCES
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
            }
        }
    }
}
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]

# TREE BUILDER NETS
# The tree builder builds only on the nets that it is given, so beside the bank and centre taps the list holds
# every other clock net from the pads on, behind the clock gates too. The trunk's own nets and the partitions'
# taps are left out, because the builder would buffer them again. The nets behind the clock inverters are left out
# as well: after this hook the flow puts a copy of each inverter beside its registers, on nets of new names, and
# the builder takes the copies as sinks.
set trunk_only [list [[pad_net clk_core] getName] [$root getName] [[pad_net clk_adc] getName] [$adc_root getName]]
foreach inst $trunk_cells {
    if {[lsearch -exact [concat [dict values $bank_taps] [list $centre_tap $adc_free_tap]] $inst] < 0} {
        lappend trunk_only [[output_net $inst] getName]
    }
}
set tree_nets {}
set pending [lmap clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    pad_net [get_name $clock]
}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $tree_nets [$net getName]] >= 0} continue
    if {[lsearch -exact $trunk_only [$net getName]] < 0} {
        lappend tree_nets [$net getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp_* {set output GCLK}
            sg13g2_buf_* {set output X}
            default continue
        }
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}
puts "clock trunk: trees on [llength $tree_nets] nets: $tree_nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
