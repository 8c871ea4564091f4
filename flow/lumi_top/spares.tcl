source $::env(LUMI_ROOT)/flow/common/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# FLOORPLAN
set quads {}
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(QUAD_MASTER)} {
        lappend quads $inst
    } elseif {$master eq $::env(TOP_SRAM) &&
            [regexp {g_bank\\?\[([0-3])\\?\]\.u_bank\.u_ram([01])\.} [$inst getName] -> bank buffer]} {
        dict set srams $bank $buffer $inst
    }
}
if {[llength $quads] != 4 || [dict size $srams] != 4} {
    error "spares: expected four partitions and four bank pairs"
}
# The flow sources this hook inside one of its procedures, so the tables that the procedures below read are global.
set ::blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The top's own rows, without the parts that lie under a hard blockage, by their lower edge
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::free_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set blocked 0
    foreach blockage $::blockages {
        if {[overlaps $bounds $blockage]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        dict lappend ::free_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Free row under the whole span from X0 to X1 at height Y
proc row_holds {y x0 x1} {
    if {![dict exists $::free_rows $y]} {
        return 0
    }
    foreach span [dict get $::free_rows $y] {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
            return 1
        }
    }
    return 0
}

# CLUSTER SIZE
set ::cluster_width 0
foreach cells $::spare_rows {
    set width 0
    foreach {role master_name} $cells {
        incr width [[$db findMaster $master_name] getWidth]
    }
    set ::cluster_width [expr {max($::cluster_width, $width)}]
}
set ::cluster_height [expr {[llength $::spare_rows] * $::row_height}]

# SPARE AREAS
# The centre square lies between the partitions' inner corners. Each bank pair adds the strip between its two
# SRAMs and the part of its arm beyond it, out to the core's edge. The mouths of the north and south arms are
# blocked, so only the west and east arms hold rows beyond their pairs.
set centre_x0 [tcl::mathfunc::min {*}[lmap inst $quads {lindex [box_of $inst] 2}]]
set centre_x1 [tcl::mathfunc::max {*}[lmap inst $quads {lindex [box_of $inst] 0}]]
set centre_y0 [tcl::mathfunc::min {*}[lmap inst $quads {lindex [box_of $inst] 3}]]
set centre_y1 [tcl::mathfunc::max {*}[lmap inst $quads {lindex [box_of $inst] 1}]]
set areas [list [list centre [list $centre_x0 $centre_y0 $centre_x1 $centre_y1]]]
foreach bank {0 1 2 3} {
    lassign [box_of [dict get $srams $bank 0]] x0 y0 x1 y1
    lassign [box_of [dict get $srams $bank 1]] u0 v0 u1 v1
    lappend areas [list "strip $bank" [list [expr {min($x0, $u0)}] [expr {min($y1, $v1)}] [expr {max($x1, $u1)}] \
        [expr {max($y0, $v0)}]]]
    set px0 [expr {min($x0, $u0)}]
    set py0 [expr {min($y0, $v0)}]
    set px1 [expr {max($x1, $u1)}]
    set py1 [expr {max($y1, $v1)}]
    if {$px1 <= $centre_x0} {
        lappend areas [list "beyond $bank" [list [$core xMin] $centre_y0 $px0 $centre_y1]]
    } elseif {$px0 >= $centre_x1} {
        lappend areas [list "beyond $bank" [list $px1 $centre_y0 [$core xMax] $centre_y1]]
    } elseif {$py1 <= $centre_y0} {
        lappend areas [list "beyond $bank" [list $centre_x0 [$core yMin] $centre_x1 $py0]]
    } else {
        lappend areas [list "beyond $bank" [list $centre_x0 $py1 $centre_x1 [$core yMax]]]
    }
}

# Row pieces, as {x0 x1 y}, clipped to a box
proc rows_in {box} {
    lassign $box bx0 by0 bx1 by1
    set pieces {}
    dict for {y spans} $::free_rows {
        if {$y < $by0 || $y + $::row_height > $by1} continue
        foreach span $spans {
            set x0 [expr {max([lindex $span 0], $bx0)}]
            set x1 [expr {min([lindex $span 1], $bx1)}]
            if {$x1 > $x0} {
                lappend pieces [list $x0 $x1 $y]
            }
        }
    }
    return $pieces
}

# METAL REVISION TIES
# The eight tie pairs of the REVISION register stand in a column of eight rows west of the centre of the cross,
# tie-hi and tie-lo of a bit side by side in one row, so that a metal change can move a bit to the other cell.
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_metal_revision\.g_bit\\?\[([0-7])\\?\]\.u_tie_(hi|lo)$} [$inst getName] -> bit kind]} {
        dict set ties $bit $kind $inst
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $ties $bit hi] || ![dict exists $ties $bit lo]} {
        error "spares: metal revision bit $bit has lost a tie cell"
    }
}
set centre_x [expr {($centre_x0 + $centre_x1) / 2}]
set centre_y [expr {($centre_y0 + $centre_y1) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_x [expr {[$core xMin] + (($centre_x - round(40 * $dbu) - [$core xMin]) / $site_width) * $site_width}]
set tie_y0 [expr {[$core yMin] + (($centre_y - [$core yMin]) / $::row_height - 4) * $::row_height}]
set ::occupied {}
for {set bit 0} {$bit < 8} {incr bit} {
    set y [expr {$tie_y0 + $bit * $::row_height}]
    set x $tie_x
    set row [spare_row_at $block $x $y]
    foreach kind {hi lo} {
        set inst [dict get $ties $bit $kind]
        set width [[$inst getMaster] getWidth]
        if {$row eq "NULL" || ![row_holds $y $x [expr {$x + $width}]]} {
            error "spares: no free row for [$inst getName] at ([microns $x], [microns $y]) um"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend ::occupied [box_of $inst]
        incr x $width
    }
}
puts [format "spares: metal revision ties in (%.2f %.2f) to (%.2f %.2f)" [microns $tie_x] [microns $tie_y0] \
    [microns $x] [microns [expr {$tie_y0 + 8 * $::row_height}]]]

# CLOCK
# The flops hang on the core side of the clk_core pad, so that the trunk script moves them to a trunk end with
# the other sinks of that net.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]]
set clock_net NULL
foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
        set clock_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$clock_net eq "NULL"} {
    error "spares: no input pad on the clk_core port"
}

# CLUSTERS
# Each area is cut into the fewest equal cells whose half diagonal stays within SPARE_REACH, and a cluster goes to
# the free place nearest each cell's centre.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set limit [expr {$::env(SPARE_LIMIT) * $dbu}]

proc grid_of {width height reach} {
    set best {}
    for {set across 1} {$across <= 64} {incr across} {
        set half_x [expr {$width / 2.0 / $across}]
        if {$half_x > $reach} continue
        set down [expr {max(1, int(ceil($height / 2.0 / sqrt($reach * $reach - $half_x * $half_x))))}]
        if {![llength $best] || $across * $down < [lindex $best 0] * [lindex $best 1]} {
            set best [list $across $down]
        }
    }
    return $best
}

# Lower left corner of the free place for a cluster nearest to (X, Y) inside BOX, or an empty list. The search
# widens by a row at a time, over 400 sites either way.
proc free_place {x y box} {
    lassign $box bx0 by0 bx1 by1
    set core [[ord::get_db_block] getCoreArea]
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set first_row [expr {($y - $::cluster_height / 2 - [$core yMin]) / $::row_height}]
    set first_site [expr {($x - $::cluster_width / 2 - [$core xMin]) / $site_width}]
    set best {}
    for {set step 0} {$step <= 40} {incr step} {
        foreach row_step [lsort -unique -integer [list $step [expr {-$step}]]] {
            set row_y [expr {[$core yMin] + ($first_row + $row_step) * $::row_height}]
            set top [expr {$row_y + $::cluster_height}]
            if {$row_y < $by0 || $top > $by1} continue
            for {set site -400} {$site <= 400} {incr site} {
                set cell_x [expr {[$core xMin] + ($first_site + $site) * $site_width}]
                set right [expr {$cell_x + $::cluster_width}]
                if {$cell_x < $bx0 || $right > $bx1} continue
                if {![row_holds $row_y $cell_x $right] ||
                    ![row_holds [expr {$row_y + $::row_height}] $cell_x $right]} continue
                set clear 1
                foreach other [concat $::occupied $::blockages] {
                    if {[overlaps [list $cell_x $row_y $right $top] $other]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set offset [expr {hypot(($cell_x + $right) / 2.0 - $x, ($row_y + $top) / 2.0 - $y)}]
                if {![llength $best] || $offset < [lindex $best 2]} {
                    set best [list $cell_x $row_y $offset]
                }
            }
        }
        if {[llength $best]} {
            return [lrange $best 0 1]
        }
    }
    return {}
}

set clusters {}
set skipped {}
foreach area $areas {
    lassign $area area_name area_box
    set pieces [rows_in $area_box]
    set wide [lmap piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] < $::cluster_width} continue
        set piece
    }]
    if {![llength $wide]} {
        if {[llength $pieces]} {
            lappend skipped $area_name
        }
        continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap piece $wide {lindex $piece 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap piece $wide {lindex $piece 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap piece $wide {lindex $piece 2}]]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap piece $wide {lindex $piece 2}]] + $::row_height}]
    lassign [grid_of [expr {$x1 - $x0}] [expr {$y1 - $y0}] $reach] across down
    for {set row 0} {$row < $down} {incr row} {
        for {set column 0} {$column < $across} {incr column} {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $across)}]
            set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $down)}]
            set place [free_place $x $y [list $x0 $y0 $x1 $y1]]
            if {![llength $place]} {
                error [format "spares: no free place for a cluster near (%.2f, %.2f) um in the %s area" \
                    [microns $x] [microns $y] $area_name]
            }
            lassign $place cell_x cell_y
            set name [format spare_%02d [llength $clusters]]
            set instances [spare_cluster $name $cell_x $cell_y $clock_net]
            set right [expr {$cell_x + $::cluster_width}]
            set top [expr {$cell_y + $::cluster_height}]
            lappend ::occupied [list $cell_x $cell_y $right $top]
            lappend clusters [list $name [expr {($cell_x + $right) / 2}] [expr {($cell_y + $top) / 2}] $area_name \
                $instances]
        }
    }
}

# FENCES
# A cluster in a fenced bank strip joins that bank's fence, as the trunk's buffers there do.
foreach cluster $clusters {
    lassign $cluster name x y area_name instances
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                foreach inst $instances {
                    $group addInst $inst
                }
            }
        }
    }
}

# REPORT
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "%-10s %10s %10s  %s" cluster "x (um)" "y (um)" area]
foreach cluster $clusters {
    lassign $cluster name x y area_name
    puts [format "%-10s %10.2f %10.2f  %s" $name [microns $x] [microns $y] $area_name]
}
if {[llength $skipped]} {
    puts "spares: no cluster fits the rows of the areas [join $skipped {, }]"
}
puts [format "spares: %d clusters, %.0f um2 of spare cells, %.2f%% of the top's %.0f um2 of other cells" \
    [llength $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# COVERAGE
# Every point of a free row must lie within SPARE_LIMIT of a cluster's centre. Row pieces narrower than a cluster
# can hold none, and those outside every cluster's reach get a placement blockage, so that no cell lands where no
# spare can serve it.
set worst 0.0
set worst_point {}
set short_worst 0.0
set short_pieces 0
dict for {y spans} $::free_rows {
    set row_y [expr {$y + $::row_height / 2.0}]
    foreach span $spans {
        lassign $span x0 x1
        set short [expr {$x1 - $x0 < $::cluster_width}]
        set near [lmap cluster $clusters {
            if {abs([lindex $cluster 2] - $row_y) > 2 * $limit} continue
            lrange $cluster 1 2
        }]
        set piece_worst 0.0
        for {set x $x0} {$x <= $x1} {incr x [expr {min($site_width * 4, max(1, $x1 - $x))}]} {
            set nearest Inf
            foreach centre $near {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $row_y - [lindex $centre 1]))}]
            }
            set piece_worst [expr {max($piece_worst, $nearest)}]
            if {!$short && $nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $row_y]
            }
            if {$x == $x1} break
        }
        if {$short && $piece_worst > $limit} {
            incr short_pieces
            set short_worst [expr {max($short_worst, $piece_worst)}]
            odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $::row_height}]
            puts [format "spares: row piece (%.2f %.2f) to (%.2f %.2f) can hold no cluster, %.1f um from the nearest, blocked" \
                [microns $x0] [microns $y] [microns $x1] [microns [expr {$y + $::row_height}]] [microns $piece_worst]]
        }
    }
}
puts [format "spares: worst coverage %.1f um at (%.2f, %.2f) um, limit %s um" [microns $worst] \
    [microns [lindex $worst_point 0]] [microns [lindex $worst_point 1]] $::env(SPARE_LIMIT)]
if {$short_pieces} {
    puts [format "spares: %d row pieces narrower than a cluster lie beyond the limit and are blocked, the worst %.1f um away" \
        $short_pieces [microns $short_worst]]
}
if {$worst > $limit} {
    error [format "spares: a row lies %.1f um from the nearest cluster, over %s um" [microns $worst] \
        $::env(SPARE_LIMIT)]
}
