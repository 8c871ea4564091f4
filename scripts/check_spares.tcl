# A script error means the check can't run (status 2), which must never read as a failed check (status 1).
if {![info exists ::spares_inner]} {
    set ::spares_inner 1
    if {[catch {source [info script]} message]} {
        puts stderr "spares check: CAN'T RUN, $message"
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

# Lists the first misses of a kind under its verdict, and counts the rest.
proc misses {kind items} {
    foreach item [lrange $items 0 19] {
        lappend ::report "miss  $kind $item"
    }
    if {[llength $items] > 20} {
        lappend ::report "miss  $kind and [expr {[llength $items] - 20}] more"
    }
}

proc cant_run {message} {
    puts stderr "spares check: CAN'T RUN, $message"
    if {[info exists ::env(SPARES_REPORT)]} {
        set handle [open $::env(SPARES_REPORT) w]
        puts $handle [join [linsert $::report end "CAN'T RUN: $message"] "\n"]
        close $handle
    }
    exit 2
}

# CLUSTER COMPOSITION
set cluster_cells {
    ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_2
    mux0 sg13g2_mux2_1 xor0 sg13g2_xor2_1 xnor0 sg13g2_xnor2_1 aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1
    clkinv0 sg13g2_inv_4 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
    tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo tie3 sg13g2_tielo tie4 sg13g2_tielo
}
set flop_master sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo
set diode_master sg13g2_antennanp
set tie_fanout 7

# DEF COMPONENTS AS TEXT
# Name to {master x y orientation status}, for the stages that are compared with the checked DEF.
proc def_components {path} {
    if {![file readable $path]} {
        cant_run "can't read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units]} {
        cant_run "no UNITS in $path"
    }
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        cant_run "no COMPONENTS section in $path"
    }
    set section [string range $text $start $end]
    regexp {^\s*COMPONENTS\s+(\d+)} $section -> declared
    set section [string range $section [expr {[string first ";" $section] + 1}] end]
    set components [dict create]
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
            cant_run "unread component in $path: [string range $statement 0 80]"
        }
        set x ""
        set y ""
        set orient ""
        set status UNPLACED
        regexp {\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> status x y orient
        dict set components [plain_name $name] [list $master $x $y $orient $status]
    }
    if {[dict size $components] != $declared} {
        cant_run "read [dict size $components] of $declared components in $path"
    }
    return [list $units $components]
}

# SETTINGS
foreach name {SPARES_LEFS SPARES_DEF SPARES_TAPCELL_DEF SPARES_PLACE_DEF SPARES_STAGE SPARES_CLOCK SPARES_CHAINS
              SPARES_DISTANCE SPARES_MIN_CLUSTERS SPARES_REPORT} {
    if {![info exists ::env($name)]} {
        cant_run "$name is not set"
    }
}
set stage $::env(SPARES_STAGE)
if {$stage ni {final placement}} {
    cant_run "SPARES_STAGE is $stage, not final or placement"
}
if {$stage eq "final" && (![info exists ::env(SPARES_NETLIST)] || $::env(SPARES_NETLIST) eq "")} {
    cant_run "the final stage needs SPARES_NETLIST"
}
set limit $::env(SPARES_DISTANCE)
set area_band {}
if {[info exists ::env(SPARES_AREA)] && $::env(SPARES_AREA) ne ""} {
    set area_band $::env(SPARES_AREA)
    if {[llength $area_band] != 2} {
        cant_run "SPARES_AREA is not a lower and an upper percentage"
    }
}

file delete $::env(SPARES_REPORT)
lappend report "spares check, $stage stage"
lappend report "design $::env(SPARES_DEF)"
lappend report "tapcell stage $::env(SPARES_TAPCELL_DEF)"
lappend report "placement $::env(SPARES_PLACE_DEF)"
if {$stage eq "placement"} {
    lappend report "note  placement stage: the routed DEF and netlist don't exist yet, so the spares are judged in\
        the placed DEF, and the clock is traced before the tree is built"
}

foreach path [list {*}$::env(SPARES_LEFS) $::env(SPARES_DEF)] {
    if {![file readable $path]} {
        cant_run "can't read $path"
    }
}
if {[catch {
    foreach lef $::env(SPARES_LEFS) {
        read_lef $lef
    }
    read_def $::env(SPARES_DEF)
} message]} {
    cant_run "reading the layout: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc is_standard_cell {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}

# SPARES BY CLUSTER
set spares [dict create]
set strangers {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match spare_* $name]} continue
    if {[regexp {^(spare_\d+)_([a-z]+\d)$} $name -> cluster role] && [dict exists $cluster_cells $role]} {
        dict set spares $name [list $cluster $role $inst]
    } else {
        lappend strangers "$name ([[$inst getMaster] getName])"
    }
}
lassign [def_components $::env(SPARES_TAPCELL_DEF)] tapcell_units tapcell
set tapcell_spares [dict create]
dict for {name values} $tapcell {
    if {[regexp {^(spare_\d+)_([a-z]+\d)$} $name -> cluster role] && [dict exists $cluster_cells $role]} {
        dict set tapcell_spares $name $values
    }
}
set clusters [dict create]
dict for {name values} $spares {
    dict set clusters [lindex $values 0] 1
}
foreach name [dict keys $tapcell_spares] {
    regexp {^(spare_\d+)_} $name -> cluster
    dict set clusters $cluster 1
}
set clusters [lsort -dictionary [dict keys $clusters]]

# COUNT BY CELL TYPE
set expected_types [dict create]
foreach {role master} $cluster_cells {
    dict incr expected_types $master [llength $clusters]
}
set found_types [dict create]
dict for {name values} $spares {
    dict incr found_types [[[lindex $values 2] getMaster] getName]
}
lappend report "CELL TYPES"
lappend report [format "  %-20s %8s %8s" type expected found]
foreach master [lsort [dict keys [dict merge $expected_types $found_types]]] {
    set expected [expr {[dict exists $expected_types $master] ? [dict get $expected_types $master] : 0}]
    set found [expr {[dict exists $found_types $master] ? [dict get $found_types $master] : 0}]
    lappend report [format "  %-20s %8d %8d%s" $master $expected $found [expr {$expected == $found ? "" : "  differs"}]]
}

# COUNT BY CLUSTER
# A cluster's centre is the middle of its cells' bounding box in the checked DEF.
set centres [dict create]
set incomplete {}
lappend report "CLUSTERS"
foreach cluster $clusters {
    set missing {}
    set wrong {}
    set count 0
    set x0 ""
    foreach {role master} $cluster_cells {
        set name ${cluster}_$role
        if {![dict exists $spares $name]} {
            lappend missing $role
            continue
        }
        incr count
        set inst [lindex [dict get $spares $name] 2]
        if {[[$inst getMaster] getName] ne $master} {
            lappend wrong "$role is [[$inst getMaster] getName]"
        }
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set line [format "  %-10s %2d of %2d cells" $cluster $count [dict size $cluster_cells]]
    if {$x0 ne ""} {
        set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        dict set centres $cluster $centre
        append line [format ", centre (%.2f, %.2f) um, %.2f x %.2f um" [microns [lindex $centre 0]] \
            [microns [lindex $centre 1]] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    }
    if {[llength $missing]} {
        append line ", lacks $missing"
        lappend incomplete "$cluster lacks $missing"
    }
    if {[llength $wrong]} {
        append line ", [join $wrong {, }]"
        lappend incomplete "$cluster: [join $wrong {, }]"
    }
    lappend report $line
}
judge [expr {[llength $clusters] >= $::env(SPARES_MIN_CLUSTERS) && ![llength $incomplete] && ![llength $strangers]}] \
    "[llength $clusters] clusters of [dict size $cluster_cells] cells each, at least $::env(SPARES_MIN_CLUSTERS) clusters"
misses cluster $incomplete
misses "unknown spare" $strangers

# USED SPARES
# The spares that a metal-only change connected, one instance name a line. They are judged as connected instead
# of as tied and open.
set used [dict create]
set used_misses {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file readable $::env(SPARES_USED)]} {
        cant_run "can't read the used spares list $::env(SPARES_USED)"
    }
    set handle [open $::env(SPARES_USED) r]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[llength $line] != 1} {
            cant_run "$::env(SPARES_USED):$number: unread line '$line'"
        }
        if {[dict exists $spares $line]} {
            dict set used $line 1
        } else {
            lappend used_misses "$line is listed, but is no spare of the design"
        }
    }
    close $handle
    lappend report "used spares $::env(SPARES_USED), [dict size $used] listed"
}

# COVERAGE
# Every placed standard cell counts, the spares included. Fill and decap cells (CORE SPACER) do not, nor do
# blocks and pads.
set worst -1.0
set worst_cell ""
set counted 0
set unplaced {}
set beyond {}
if {[dict size $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_standard_cell $master]} continue
        if {![$inst isPlaced]} {
            lappend unplaced [plain_name [$inst getName]]
            continue
        }
        incr counted
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest -1.0
        dict for {cluster centre} $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set nearest_cluster $cluster
            }
        }
        set nearest [microns $nearest]
        if {$nearest > $limit} {
            lappend beyond [list $nearest [format "%s (%s) %.1f um from %s" [plain_name [$inst getName]] \
                [$master getName] $nearest $nearest_cluster]]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [format "%s (%s) at (%.2f, %.2f) um, nearest %s" [plain_name [$inst getName]] \
                [$master getName] [microns $x] [microns $y] $nearest_cluster]
        }
    }
}
if {[dict size $centres]} {
    set coverage [format "coverage: worst %.1f um, %s, limit %s um, %d placed standard cells counted (not fill, decap,\
        pads, blocks)" $worst $worst_cell $limit $counted]
} else {
    set coverage "coverage: no cluster to measure from"
}
if {$stage eq "final"} {
    judge [expr {$counted > 0 && $worst >= 0 && $worst <= $limit && ![llength $unplaced]}] $coverage
    set farthest {}
    foreach item [lsort -real -decreasing -index 0 $beyond] {
        lappend farthest [lindex $item 1]
    }
    misses "beyond $limit um:" $farthest
    misses "unplaced cell" $unplaced
} else {
    # Repair, the clock tree and legalization still add and move cells after global placement.
    lappend report "note  not judged before routing, $coverage, [llength $beyond] cells beyond"
}

# AREA
# Spares with their ties against every standard cell of the placement stage's DEF
lassign [def_components $::env(SPARES_PLACE_DEF)] place_units placed
set cell_area 0.0
set spare_area 0.0
set placed_spares 0
dict for {name values} $placed {
    set master [$db findMaster [lindex $values 0]]
    if {$master eq "NULL"} {
        cant_run "no LEF view of [lindex $values 0]"
    }
    if {![is_standard_cell $master]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(spare_\d+)_([a-z]+\d)$} $name -> cluster role] && [dict exists $cluster_cells $role]} {
        set spare_area [expr {$spare_area + $area}]
        incr placed_spares
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set area_text [format "spare area %.1f um2 with ties (%d cells), %.2f%% of %.0f um2 standard-cell area at placement" \
    $spare_area $placed_spares $share $cell_area]
if {[llength $area_band]} {
    lassign $area_band low high
    judge [expr {$spare_area > 0 && $share >= $low && $share <= $high}] "$area_text, limit $low% to $high%"
} else {
    lappend report "note  $area_text, no limit at this level"
}

# CONNECTIONS OF EACH SPARE
proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend iterms $iterm
    }
    return $iterms
}

# Other pins and ports on the iterm's net
proc net_others {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set others {}
    foreach other [$net getITerms] {
        if {[$other getInst] ne [$iterm getInst] || [$other getMTerm] ne [$iterm getMTerm]} {
            lappend others "[plain_name [[$other getInst] getName]]/[[$other getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
    }
    return $others
}

# TIE-OFFS
# Every input but the flops' clocks and the diodes' pins lies on a tie net of its own cluster. A tie net holds its
# tie cell and those inputs, nothing else.
set tie_misses {}
set tied_inputs 0
set largest_fanout 0
set tie_nets 0
set all_ties [dict create]
foreach cluster $clusters {
    set cluster_ties [dict create]
    for {set index 0} {$index < 5} {incr index} {
        set name ${cluster}_tie$index
        if {![dict exists $spares $name]} continue
        set inst [lindex [dict get $spares $name] 2]
        set output [$inst findITerm L_LO]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend tie_misses "$name drives no net"
            continue
        }
        set net [$output getNet]
        incr tie_nets
        dict set cluster_ties [$net getName] $name
        dict set all_ties [$net getName] $cluster
        if {[dict exists $used $name]} continue
        if {[plain_name [$net getName]] ne "${cluster}_low$index"} {
            lappend tie_misses "$name drives [plain_name [$net getName]], not ${cluster}_low$index"
        }
        set loads 0
        foreach other [$net getITerms] {
            if {$other eq $output} continue
            set other_name [plain_name [[$other getInst] getName]]
            set other_pin [[$other getMTerm] getName]
            if {![string match ${cluster}_* $other_name] || [[$other getMTerm] getIoType] ne "INPUT"
                || [[[$other getInst] getMaster] getName] in [list $tie_master $diode_master]
                || ([[[$other getInst] getMaster] getName] eq $flop_master && $other_pin eq "CLK")} {
                lappend tie_misses "[plain_name [$net getName]] also holds $other_name/$other_pin"
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            lappend tie_misses "[plain_name [$net getName]] also holds port [$bterm getName]"
        }
        set largest_fanout [expr {max($largest_fanout, $loads)}]
        if {$loads > $tie_fanout} {
            lappend tie_misses "[plain_name [$net getName]] ties $loads inputs"
        }
    }
    foreach {role master} $cluster_cells {
        set name ${cluster}_$role
        if {![dict exists $spares $name] || $master in [list $tie_master $diode_master] || [dict exists $used $name]} {
            continue
        }
        set inst [lindex [dict get $spares $name] 2]
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ([$inst getMaster] eq [$db findMaster $flop_master] && $pin eq "CLK")} {
                continue
            }
            incr tied_inputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend tie_misses "$name/$pin is open"
            } elseif {![dict exists $cluster_ties [$net getName]]} {
                lappend tie_misses "$name/$pin on [plain_name [$net getName]], not a tie net of $cluster"
            }
        }
    }
}
judge [expr {$tied_inputs > 0 && ![llength $tie_misses]}] \
    "tie-offs: $tied_inputs inputs on $tie_nets tie nets of their own clusters, largest fanout $largest_fanout, limit $tie_fanout"
misses tie-off $tie_misses

# OPEN OUTPUTS
set driving {}
set outputs 0
dict for {name values} $spares {
    set inst [lindex $values 2]
    set master [[$inst getMaster] getName]
    if {$master eq $tie_master || [dict exists $used $name]} continue
    foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        if {$master eq $diode_master} {
            if {[$iterm getNet] ne "NULL"} {
                lappend driving "$name/$pin is on [plain_name [[$iterm getNet] getName]], not open"
            }
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} continue
        incr outputs
        set others [net_others $iterm]
        if {[llength $others]} {
            lappend driving "$name/$pin drives [plain_name [[$iterm getNet] getName]] to [lrange $others 0 3]"
        }
    }
}
judge [expr {$outputs > 0 && ![llength $driving]}] "open outputs: $outputs spare outputs drive nothing, diode pins open"
misses output $driving

# CONNECTIONS OF THE USED SPARES
# A used gate has every input off the tie nets and every output loaded. A used flop stays outside the scan chains,
# so its SCE must stay tied low, while SCD is free. A used tie drives more than its cluster's spares, and a used
# diode sits on a net.
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    foreach name [lsort -dictionary [dict keys $used]] {
        lassign [dict get $spares $name] cluster role inst
        set master [[$inst getMaster] getName]
        if {$master eq $diode_master} {
            if {[[$inst findITerm A] getNet] eq "NULL"} {
                lappend used_misses "$name/A is still open"
            }
            continue
        }
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [plain_name [$net getName]]}]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                set loads [net_others $iterm]
                if {$master eq $tie_master} {
                    set loads [lsearch -all -inline -not -glob $loads ${cluster}_*]
                }
                if {![llength $loads]} {
                    lappend used_misses "$name/$pin drives nothing[expr {$master eq $tie_master ? " but its cluster's spares" : ""}]"
                }
                continue
            }
            if {$master eq $flop_master && $pin eq "CLK"} continue
            if {$net eq "NULL"} {
                lappend used_misses "$name/$pin is open"
            } elseif {$master eq $flop_master && $pin eq "SCE"} {
                if {![dict exists $all_ties [$net getName]]} {
                    lappend used_misses "$name/SCE is on $net_name, not on a tie net"
                }
            } elseif {$master eq $flop_master && $pin eq "SCD"} {
                continue
            } elseif {[dict exists $all_ties [$net getName]]} {
                lappend used_misses "$name/$pin is still on the tie net $net_name"
            }
        }
    }
    judge [expr {[dict size $used] > 0 && ![llength $used_misses]}] \
        "used spares: [dict size $used] listed ([join [lsort -dictionary [dict keys $used]] {, }]), inputs off the tie\
         nets (a flop's SCE tied low), outputs loaded"
    misses used $used_misses

    # Coverage of each used cell type by the spares of that type that are left
    foreach master [lsort -unique [lmap name [dict keys $used] {[[lindex [dict get $spares $name] 2] getMaster] getName}]] {
        set all_points {}
        set left_points {}
        dict for {name values} $spares {
            set inst [lindex $values 2]
            if {[[$inst getMaster] getName] ne $master} continue
            set box [$inst getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            lappend all_points $point
            if {![dict exists $used $name]} {
                lappend left_points $point
            }
        }
        set worst_all 0.0
        set worst_left 0.0
        set worst_cell ""
        foreach inst [$block getInsts] {
            if {![is_standard_cell [$inst getMaster]] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            foreach points [list $all_points $left_points] kind {all left} {
                set nearest -1.0
                foreach point $points {
                    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
                    if {$nearest < 0 || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$kind eq "all"} {
                    set worst_all [expr {max($worst_all, $nearest)}]
                } elseif {$nearest < 0 || $nearest > $worst_left} {
                    set worst_left $nearest
                    set worst_cell [plain_name [$inst getName]]
                }
            }
        }
        if {![llength $left_points]} {
            lappend report "note  remaining $master: none of [llength $all_points] left"
        } else {
            lappend report [format "note  remaining %s: %d of %d left, worst %.1f um (at %s), %.1f um with all, limit %s um\
                for a cluster" $master [llength $left_points] [llength $all_points] [microns $worst_left] $worst_cell \
                [microns $worst_all] $limit]
        }
    }
}

# SPARE FLOPS
# Back from each clock pin through buffers, inverters and the input pad to the clock port. Scan is judged by the
# tie-offs of SCD and SCE, the open Q and the flow's chain list.
set chain_flops [dict create]
if {![file readable $::env(SPARES_CHAINS)]} {
    cant_run "can't read the scan chain list $::env(SPARES_CHAINS)"
}
set handle [open $::env(SPARES_CHAINS) r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^flop\s+(\S+)} $line -> name]} {
        dict set chain_flops [plain_name $name] 1
    }
}
close $handle
if {![dict size $chain_flops]} {
    cant_run "no flops in the scan chain list $::env(SPARES_CHAINS)"
}

proc clock_trace {net} {
    set depth 0
    set inverted 0
    while {$depth < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::env(SPARES_CLOCK)} {
                return [list ok $depth $inverted]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list "net [plain_name [$net getName]] has no driver and no port $::env(SPARES_CLOCK)"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {set inverted [expr {!$inverted}]; set input A}
            sg13g2_buf_* {set input A}
            sg13g2_IOPadIn {set input pad}
            default {return [list "net [plain_name [$net getName]] comes from [plain_name [$inst getName]] ($master)"]}
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return [list "[plain_name [$inst getName]]/$input is open"]
        }
        incr depth
    }
    return [list "no port within 64 cells"]
}

set flop_misses {}
set flops 0
set deepest 0
dict for {name values} $spares {
    set inst [lindex $values 2]
    if {[[$inst getMaster] getName] ne $flop_master} continue
    incr flops
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        lappend flop_misses "$name/CLK is open"
    } else {
        set trace [clock_trace [$clock getNet]]
        if {[lindex $trace 0] ne "ok"} {
            lappend flop_misses "$name/CLK: [lindex $trace 0]"
        } else {
            set deepest [expr {max($deepest, [lindex $trace 1])}]
            if {[lindex $trace 2]} {
                lappend flop_misses "$name/CLK is an inverted $::env(SPARES_CLOCK)"
            }
        }
    }
    if {[dict exists $chain_flops $name]} {
        lappend flop_misses "$name is in a scan chain of $::env(SPARES_CHAINS)"
    }
}
judge [expr {$flops > 0 && ![llength $flop_misses]}] \
    "spare flops: $flops clocked from port $::env(SPARES_CLOCK) through at most $deepest buffers, inverters or pads,\
     none in the [dict size $chain_flops] chained flops"
misses flop $flop_misses

# NOT MOVED
# Master, place, orientation and status as at the tapcell stage, where every spare is already locked (FIXED).
lassign [def_components $::env(SPARES_DEF)] design_units design
set scale [expr {double($design_units) / $tapcell_units}]
set moved {}
dict for {name values} $tapcell_spares {
    lassign $values master x y orient status
    if {$status ne "FIXED"} {
        lappend moved "$name is $status at the tapcell stage, not FIXED"
    }
    if {![dict exists $design $name]} {
        lappend moved "removed since the tapcell stage: $name ($master)"
        continue
    }
    lassign [dict get $design $name] now_master now_x now_y now_orient now_status
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    if {$now_master ne $master} {
        lappend moved "$name is $now_master, $master at the tapcell stage"
    }
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
        lappend moved [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name [microns $x] [microns $y] \
            $orient [microns $now_x] [microns $now_y] $now_orient]
    }
    if {$now_status ne "FIXED"} {
        lappend moved "$name is $now_status"
    }
}
dict for {name values} $spares {
    if {![dict exists $tapcell_spares $name]} {
        lappend moved "$name is not in the tapcell stage's DEF"
    }
}
judge [expr {[dict size $tapcell_spares] > 0 && ![llength $moved]}] \
    "not moved: [dict size $tapcell_spares] spares of the tapcell stage in place, FIXED, with their masters"
misses moved $moved

# NETLIST
# The same spares, masters and pin nets as in the DEF, and no spare output driving anything in the netlist either.
if {[info exists ::env(SPARES_NETLIST)] && $::env(SPARES_NETLIST) ne ""} {
    lappend report "netlist $::env(SPARES_NETLIST)"
    if {[catch {read_netlist $::env(SPARES_NETLIST)} message]} {
        cant_run "reading the netlist: $message"
    }
    set netlist_misses {}
    set compared 0
    set physical 0
    dict for {name values} $spares {
        set inst [lindex $values 2]
        if {![dict exists $netlist_master $name]} {
            # A diode with its pin open connects nothing, so the netlist writer leaves it out.
            if {[[$inst getMaster] getName] eq $diode_master && [[$inst findITerm A] getNet] eq "NULL"} {
                incr physical
            } else {
                lappend netlist_misses "$name is not in the netlist"
            }
            continue
        }
        incr compared
        set master [[$inst getMaster] getName]
        if {[dict get $netlist_master $name] ne $master} {
            lappend netlist_misses "$name is [dict get $netlist_master $name] in the netlist, $master in the DEF"
        }
        set pins [dict get $netlist_pins $name]
        foreach iterm [signal_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set def_net [expr {[$iterm getNet] eq "NULL" ? "" : [plain_name [[$iterm getNet] getName]]}]
            set netlist_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            if {$def_net eq "" && $netlist_net ne ""} {
                if {[llength [netlist_net_users $netlist_net]] > 1} {
                    lappend netlist_misses "$name/$pin is on $netlist_net in the netlist, open in the DEF"
                }
            } elseif {[netlist_resolve $netlist_net] ne [netlist_resolve $def_net]} {
                lappend netlist_misses "$name/$pin is on '$netlist_net' in the netlist, '$def_net' in the DEF"
            }
            if {$netlist_net ne "" && [[$iterm getMTerm] getIoType] ne "INPUT" && $master ne $tie_master
                && ![dict exists $used $name] && [llength [netlist_net_users $netlist_net]] > 1} {
                lappend netlist_misses "$name/$pin drives $netlist_net in the netlist"
            }
        }
    }
    dict for {name master} $netlist_master {
        if {[string match spare_* $name] && ![dict exists $spares $name]} {
            lappend netlist_misses "$name ($master) is in the netlist, not in the DEF"
        }
    }
    judge [expr {$compared > 0 && ![llength $netlist_misses]}] \
        "netlist: $compared spares with the DEF's masters and nets, outputs open[expr {[dict size $used] ? " but the used spares'" : ""}]"
    if {$physical} {
        lappend report "note  $physical spare diodes with open pins are not in the netlist, which holds no unconnected cell"
    }
    misses netlist [lsort -unique $netlist_misses]
} else {
    lappend report "note  netlist not read at the $stage stage"
}

lappend report [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
file mkdir [file dirname $::env(SPARES_REPORT)]
set handle [open $::env(SPARES_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
exit [expr {$failures ? 1 : 0}]
