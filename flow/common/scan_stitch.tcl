source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CHAIN PORTS
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend chain_inputs [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] has no scan_out\[$chain\]"
    }
    lappend chain_outputs $output
}
set chains [llength $chain_inputs]
if {!$chains} {
    error "scan_stitch: the design has no scan_in ports"
}

# CHAIN CORNER
# The chains start and end at the corner of the core where the scan ports are placed.
switch $::env(SCAN_CORNER) {
    NE {set anchor [list [$core xMax] [$core yMax]]}
    NW {set anchor [list [$core xMin] [$core yMax]]}
    SE {set anchor [list [$core xMax] [$core yMin]]}
    SW {set anchor [list [$core xMin] [$core yMin]]}
    default {error "scan_stitch: SCAN_CORNER must be NE, NW, SE or SW"}
}
lassign $anchor anchor_x anchor_y

# CLOCK EDGE
# A flop clocked through an odd number of inverters shifts on the falling edge.
proc falling_edge {inst} {
    set falling 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set falling [expr {!$falling}]
            set input A
        } elseif {[string match sg13g2_buf_* $master]} {
            set input A
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set input CLK
        } else {
            break
        }
        set net [[$driver findITerm $input] getNet]
    }
    return $falling
}

# SCAN FLOPS
# Spare flops (spare_*) stay off the chains, so that a metal fix can take them without restitching.
set scan_masters [dict values $::scan_twins]
set flops {}
set falling_count 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set box [$inst getBBox]
    set u [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) / $dbu}]
    set v [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y) / $dbu}]
    set falling [falling_edge $inst]
    incr falling_count $falling
    lappend flops [list $inst $u $v [expr {atan2($v, $u)}] $falling]
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
    error "scan_stitch: $flop_count scan flops for $chains chains"
}

# BANDS
# Each chain takes one wedge of the core around the corner, cut by angle into equal counts. Inside its wedge a
# chain runs out along every second band of equal distance from the corner and back along the others, so that both
# of its ends lie near the ports.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set band_width [expr {2.0 * sqrt($core_area / $flop_count)}]
set ordered [lsort -real -index 3 $flops]
set base [expr {$flop_count / $chains}]
set extra [expr {$flop_count % $chains}]

proc distance {first second} {
    expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

proc wedge_path {members band_width} {
    set bands [dict create]
    foreach flop $members {
        set band [expr {int(([lindex $flop 1] + [lindex $flop 2]) / $band_width)}]
        dict lappend bands $band $flop
    }
    set indices [lsort -integer [dict keys $bands]]
    set outward {}
    set inward {}
    foreach index $indices {
        if {$index % 2} {
            lappend inward $index
        } else {
            lappend outward $index
        }
    }
    set path {}
    foreach index [concat $outward [lreverse $inward]] {
        set band [lsort -real -index 3 [dict get $bands $index]]
        if {[llength $path]} {
            set last [lindex $path end]
            if {[distance $last [lindex $band end]] < [distance $last [lindex $band 0]]} {
                set band [lreverse $band]
            }
        }
        lappend path {*}$band
    }
    return $path
}

proc is_first_sync_stage {flop} {
    string match {*.stage1*} [[lindex $flop 0] getName]
}

proc drives_port {flop} {
    set net [[[lindex $flop 0] findITerm Q] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]]}
}

set paths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$base + ($chain < $extra)}]
    set members [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size

    # Falling-edge flops lead the chain, so that a shift from them into rising-edge flops gets half a cycle.
    set falling {}
    set rising {}
    foreach flop $members {
        if {[lindex $flop 4]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set path [concat [wedge_path $falling $band_width] [wedge_path $rising $band_width]]

    # A chain must not end on a synchronizer's first stage, and its last flop must not already drive a port.
    set last [expr {[llength $path] - 1}]
    set swap $last
    while {$swap > 0 && ([is_first_sync_stage [lindex $path $swap]] || [drives_port [lindex $path $swap]])} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $path $swap]
        set path [lreplace $path $swap $swap]
        lappend path $moved
    }
    lappend paths $path
}

# OLD SCAN OUTPUT DRIVERS
# The RTL ties each scan output low through a buffer. The buffer, and a tie cell that is left with no load, go.
proc remove_driver_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_[0-9]+|tielo|tiehi)$} $master]} {
            error "scan_stitch: [$inst getName] ($master) drives a scan output"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                remove_driver_tree $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# STITCH
set total_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
    set input_port [lindex $chain_inputs $chain]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$input_port getName]]
        $input_port connect $previous
    }
    set path [lindex $paths $chain]
    set length 0.0
    set last_flop {}
    foreach flop $path {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
        if {[llength $last_flop]} {
            set length [expr {$length + [distance $last_flop $flop]}]
        }
        set last_flop $flop
    }

    set output_port [lindex $chain_outputs $chain]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
        $output_port disconnect
        remove_driver_tree $old_net
        if {![llength [$old_net getITerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    $output_port connect $previous

    set falling [llength [lsearch -all -index 4 $path 1]]
    puts [format "scan_stitch: chain %d %d flops, %d falling-edge first, ends on %s, %.0f um between flops" \
        $chain [llength $path] $falling [[lindex $path end 0] getName] $length]
    set total_length [expr {$total_length + $length}]
}
puts [format "scan_stitch: %d flops in %d chains, %d falling-edge, bands %.1f um, %.0f um between flops" \
    $flop_count $chains $falling_count $band_width $total_length]
puts "scan_stitch: $spare_flops spare flops left out by name"

# CHAIN ORDER
# Names are written as the routed netlist spells them, without the database's escapes.
set order [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $order "chain $chain"
    puts $order "in [[lindex $chain_inputs $chain] getName]"
    foreach flop [lindex $paths $chain] {
        puts $order "flop [regsub -all {\\(.)} [[lindex $flop 0] getName] {\1}]"
    }
    puts $order "out [[lindex $chain_outputs $chain] getName]"
}
close $order
