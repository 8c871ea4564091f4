source $::env(LUMI_ROOT)/flow/common/spares.tcl

# The flow sources this file inside a proc, and the procs below read these as globals.
global dbu coarse_reach rows coarse samples pool inside

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set reach $::env(QUAD_SPARE_REACH)
set clearance $::env(QUAD_SPARE_CLEARANCE)
set port_depth $::env(QUAD_SPARE_PORT_DEPTH)
set corner_width $::env(QUAD_SPARE_CORNER_WIDTH)
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# CLUSTER SIZE
set cluster_width 0
set cluster_area 0.0
set cluster_cells 0
foreach cells $::spare_rows {
    set width 0
    foreach {role master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        incr width [$master getWidth]
        set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cluster_cells
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_height [expr {[llength $::spare_rows] * $row_height}]

# CLUSTER COUNT FROM THE CELL AREA
# The cells are counted as the outline counts them for placement, with one buffer for each signal port still to
# come.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set buffer [$db findMaster $::env(QUAD_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        set cell_area [expr {$cell_area + [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
    }
}
set least_count [expr {int(ceil($::env(QUAD_SPARE_SHARE_MIN) / 100.0 * $cell_area / $cluster_area))}]
set most_count [expr {int(floor($::env(QUAD_SPARE_SHARE_MAX) / 100.0 * $cell_area / $cluster_area))}]

# KEEP-OUTS
# Each box is grown by the clearance before a cluster is tested against it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(QUAD_SRAM)} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "spares: expected two $::env(QUAD_SRAM), found [llength $srams]"
}
set halo [expr {round($::env(QUAD_SRAM_HALO) * $dbu)}]
set halo_east [expr {round($::env(QUAD_SRAM_HALO_E) * $dbu)}]
set keepouts {}
set sram_boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list "SRAM halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + $halo}]]
}
set sram_boxes [lsort -integer -index 1 $sram_boxes]
set channel [list [lindex $sram_boxes 0 0] [lindex $sram_boxes 0 3] \
    [expr {max([lindex $sram_boxes 0 2], [lindex $sram_boxes 1 2]) + $halo_east}] [lindex $sram_boxes 1 1]]

# Every wire between the S and E lanes turns round the lower SRAM's SE corner, and global routing is tightest
# there, so the corridor below that corner stays free of clusters.
lassign [lindex $sram_boxes 0] x0 y0 x1 y1
set corner_east [expr {$x1 + $halo_east}]
lappend keepouts [list "SE corner" [expr {$corner_east - round($corner_width * $dbu)}] [$core yMin] $corner_east \
    [expr {$y0 - $halo}]]

# The ports are placed only after global placement, so their spans come from the same rule as the pin constraints.
source $::env(LUMI_ROOT)/flow/lumi_quad/port_edges.tcl
set south_start [expr {round($south_start * $dbu)}]
set east_end [expr {round($east_end * $dbu)}]
set depth [expr {round($port_depth * $dbu)}]
lappend keepouts [list "S ports" $south_start [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]]
lappend keepouts [list "E ports" [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] $east_end]
foreach keepout $keepouts {
    lassign $keepout kind x0 y0 x1 y1
    puts [format "spares: keep-out %-9s (%7.2f, %7.2f) to (%7.2f, %7.2f), clearance %s um" $kind \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1] $clearance]
}

# ROW PIECES
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -integer -index 1 $rows]
proc row_spans {x0 y0 x1 y1} {
    foreach row $::rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        if {$row_y0 == $y0 && $row_x0 <= $x0 && $row_x1 >= $x1} {
            return 1
        }
    }
    return 0
}

# CANDIDATES
# A candidate is a lower left corner on every second row and every 10 um, where the cluster's rows exist and it
# stays the clearance away from every keep-out. Candidates in the strip between the SRAMs are kept apart, since the
# strip is taken only for rows that nothing outside it reaches, and none stands in its mouth, where every wire of
# the strip leaves it.
set margin [expr {round($clearance * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step_x [expr {round(10 * $dbu / $site_width) * $site_width}]
set row_ys [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
lassign $channel c0 d0 c1 d1
set candidates {}
set channel_candidates {}
for {set index 0} {$index < [llength $row_ys]} {incr index 2} {
    set y [lindex $row_ys $index]
    set y1 [expr {$y + $cluster_height}]
    for {set x [$core xMin]} {$x + $cluster_width <= [$core xMax]} {incr x $step_x} {
        set x1 [expr {$x + $cluster_width}]
        if {![row_spans $x $y $x1 [expr {$y + $row_height}]] ||
            ![row_spans $x [expr {$y + $row_height}] $x1 $y1]} continue
        set clear 1
        foreach keepout $keepouts {
            lassign $keepout kind k0 l0 k1 l1
            if {$x < $k1 + $margin && $x1 > $k0 - $margin && $y < $l1 + $margin && $y1 > $l0 - $margin} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set candidate [list $x $y [microns [expr {$x + $cluster_width / 2}]] [microns [expr {$y + $cluster_height / 2}]]]
        if {$x < $c1 + $margin && $x1 > $c0 && $y < $d1 && $y1 > $d0} {
            if {$x1 <= $c1 - $margin} {
                lappend channel_candidates $candidate
            }
        } else {
            lappend candidates $candidate
        }
    }
}
if {![llength $candidates]} {
    error "spares: no place for a cluster outside the keep-outs"
}

# SAMPLE POINTS
# Coverage is judged on points every 2 um along both edges of every row piece. A row point lies at most
# sample_error from one of them, so that much is added before the distance is judged.
set sample_step 2.0
set sample_error [expr {hypot($sample_step / 2.0, [microns $row_height] / 2.0)}]
set samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set count [expr {int(ceil(([microns $x1] - [microns $x0]) / $sample_step))}]
    for {set i 0} {$i <= $count} {incr i} {
        set x [expr {min([microns $x0] + $i * $sample_step, [microns $x1])}]
        lappend samples $x [microns $y0] $x [microns $y1]
    }
}
proc worst_distance {centres} {
    set worst 0.0
    set worst_point {}
    foreach {x y} $::samples {
        set nearest Inf
        foreach centre $centres {
            lassign $centre u v
            set distance [expr {hypot($x - $u, $y - $v)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
    return [list $worst {*}$worst_point]
}

# CHOICE
# Clusters are chosen against a coarser grid of row points, every 10 um along the middle of each row, at 6 um less
# than the reach, which is as far as a row point can lie from its nearest grid point. Points in the strip are
# marked, since only they may be served by a cluster in the strip.
set coarse {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set in_channel [expr {$y > $d0 && $y < $d1 && $x0 < $c1}]
    set xs {}
    for {set x $x0} {$x < $x1} {incr x [expr {round(10 * $dbu)}]} {
        lappend xs $x
    }
    foreach x [concat $xs $x1] {
        lappend coarse [list [microns $x] [microns $y] [expr {$in_channel && $x < $c1}]]
    }
}
set coarse_reach [expr {$reach - 6.0}]
set pool [concat $candidates $channel_candidates]
set inside [llength $candidates]

proc distance {candidate point} {
    expr {hypot([lindex $candidate 2] - [lindex $point 0], [lindex $candidate 3] - [lindex $point 1])}
}

# Each cluster moves to the candidate within 100 um that lies nearest to the farthest of the points nearest to it,
# while that gains 1 um or more, and stays on its side of the strip's edge. Returns the clusters, the largest
# distance from a point to its nearest cluster and that point.
proc refine {chosen} {
    global pool inside coarse
    for {set round 0} {$round < 10} {incr round} {
        set members [dict create]
        set worst 0.0
        foreach point $coarse {
            set nearest Inf
            foreach index $chosen {
                if {$index >= $inside && ![lindex $point 2]} continue
                set distance [distance [lindex $pool $index] $point]
                if {$distance < $nearest} {
                    set nearest $distance
                    set owner $index
                }
            }
            dict lappend members $owner $point
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point $point
            }
        }
        if {$round == 9} break
        set moved 0
        set next {}
        foreach index $chosen {
            set points [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
            set current [lindex $pool $index]
            set best $index
            set best_far 0.0
            foreach point $points {
                set best_far [expr {max($best_far, [distance $current $point])}]
            }
            set first [expr {$index < $inside ? 0 : $inside}]
            set last [expr {$index < $inside ? $inside : [llength $pool]}]
            for {set other $first} {$other < $last} {incr other} {
                set candidate [lindex $pool $other]
                if {[distance $candidate [lrange $current 2 3]] > 100.0 || $other in $chosen || $other in $next} continue
                set far 0.0
                foreach point $points {
                    set far [expr {max($far, [distance $candidate $point])}]
                    if {$far >= $best_far - 1.0} break
                }
                if {$far < $best_far - 1.0} {
                    set best $other
                    set best_far $far
                }
            }
            set moved [expr {$moved || $best != $index}]
            lappend next $best
        }
        set chosen $next
        if {!$moved} break
    }
    return [list $chosen $worst $worst_point]
}

# The candidate nearest a point, outside the strip where one reaches it
proc nearest_candidate {point} {
    global pool inside coarse_reach
    set best -1
    set best_distance Inf
    for {set index 0} {$index < [llength $pool]} {incr index} {
        if {$index == $inside && ($best_distance <= $coarse_reach || ![lindex $point 2])} break
        set distance [distance [lindex $pool $index] $point]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Farthest first: the first cluster goes nearest the middle of the row points, and each further one to the point
# farthest from every cluster, until every point is reached and the area share is met. All are refined after each
# step. A cluster then goes wherever the others, refined again, still reach every point without it.
set middle_x [expr {[tcl::mathop::+ {*}[lmap point $coarse {lindex $point 0}]] / [llength $coarse]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap point $coarse {lindex $point 1}]] / [llength $coarse]}]
set chosen [list [nearest_candidate [list $middle_x $middle_y 0]]]
lassign [refine $chosen] chosen worst worst_point
while {$worst > $coarse_reach || [llength $chosen] < $least_count} {
    if {[llength $chosen] >= $most_count} {
        error "spares: coverage needs more than the $most_count clusters that $::env(QUAD_SPARE_SHARE_MAX)% of the\
            cell area allows"
    }
    set added [nearest_candidate $worst_point]
    if {[distance [lindex $pool $added] $worst_point] > $coarse_reach} {
        error [format "spares: no cluster can stand within %.0f um of the row point (%.1f, %.1f)" \
            $coarse_reach {*}$worst_point]
    }
    lassign [refine [concat $chosen $added]] chosen worst worst_point
}
foreach index [lreverse $chosen] {
    if {[llength $chosen] <= $least_count} break
    if {$index ni $chosen} continue
    lassign [refine [lsearch -all -inline -not -exact $chosen $index]] fewer fewer_worst
    if {$fewer_worst <= $coarse_reach} {
        set chosen $fewer
    }
}
if {[llength $chosen] > $most_count} {
    error "spares: coverage needs [llength $chosen] clusters, more than the $most_count that\
        $::env(QUAD_SPARE_SHARE_MAX)% of the cell area allows"
}
set channel_count [llength [lmap index $chosen {expr {$index >= $inside ? $index : [continue]}}]]
puts "spares: $channel_count of [llength $chosen] clusters stand in the strip between the SRAMs"
set chosen [lmap index $chosen {lindex $pool $index}]

# CLUSTERS
# Clusters are numbered from S to N and W to E. Their flops hang on the clock port's own net, so the tree builder
# balances them with the other sinks of clk_core.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on the clk_core pin"
}
set clock_net [$clock_port getNet]
set chosen [lsort -integer -index 0 $chosen]
set chosen [lsort -integer -index 1 $chosen]
set centres {}
set number 0
puts "spares: cluster      centre (um)         cells  area um2"
foreach candidate $chosen {
    lassign $candidate x y u v
    set name [format "spare_%02d" $number]
    set instances [spare_cluster $name $x $y $clock_net]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set area 0.0
    foreach inst $instances {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set centre [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]]
    lappend centres $centre
    puts [format "spares: %-10s (%7.2f, %7.2f)  %5d  %8.1f" $name {*}$centre [llength $instances] $area]
    incr number
}
set spare_area [expr {$number * $cluster_area}]
puts [format "spares: %d clusters, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells at placement" \
    $number [expr {$number * $cluster_cells}] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# COVERAGE
lassign [worst_distance $centres] worst worst_x worst_y
puts [format "spares: worst distance from a row to a cluster centre %.1f um (+%.1f um between samples) at\
    (%.1f, %.1f), reach %s um" $worst $sample_error $worst_x $worst_y $reach]
if {$worst + $sample_error > $reach} {
    error [format "spares: a row point lies up to %.1f um from the nearest cluster, beyond %s um" \
        [expr {$worst + $sample_error}] $reach]
}
