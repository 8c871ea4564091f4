foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_LIMITS CHECK_UTILIZATION CHECK_TOLERANCE CHECK_SPARE_LIMIT CHECK_SRAM
    CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts stderr "check_floorplan: $name is not set"
        exit 2
    }
}

set report {}
set failures 0
proc judge {passed text} {
    lappend ::report "[expr {$passed ? {pass} : {FAIL}}]  $text"
    if {!$passed} {
        incr ::failures
    }
}

# FLOW SETTINGS
proc read_settings {path pattern} {
    set handle [open $path r]
    set found {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp $pattern $line -> name value]} {
            dict set found $name [string trim $value {" }]
        }
    }
    close $handle
    return $found
}
set config [read_settings $::env(CHECK_CONFIG) {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$}]
set limits [read_settings $::env(CHECK_LIMITS) {^\s*(\w+)\s*=\s*("[^"]*"|[^#]*?)\s*(?:#.*)?$}]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER QUAD_SRAM_HALO QUAD_SRAM_STRIP} {
    if {![dict exists $config $name]} {
        puts stderr "check_floorplan: $name is not in $::env(CHECK_CONFIG)"
        exit 2
    }
}
foreach name {top_layer top_supply_layer} {
    if {![dict exists $limits $name]} {
        puts stderr "check_floorplan: $name is not in $::env(CHECK_LIMITS)"
        exit 2
    }
}
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
judge [expr {[dict get $config MAX_ROUTING_LAYER] eq $top_layer}] \
    "flow's top signal layer [dict get $config MAX_ROUTING_LAYER], limit $top_layer"
judge [expr {[dict get $config MIN_ROUTING_LAYER] eq "Metal1"}] \
    "flow's lowest signal layer [dict get $config MIN_ROUTING_LAYER], planned Metal1"

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
proc bounds {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round([dict get $config QUAD_SRAM_HALO] * $dbu)}]
set strip [expr {round([dict get $config QUAD_SRAM_STRIP] * $dbu)}]

# UTILIZATION
# The target holds for the design's own cells. Spare clusters and their tie cells (spare_*) are counted apart and
# judged against a limit of their own.
set cell_area 0.0
set spare_area 0.0
set sram_area 0.0
set srams {}
set plain_flops 0
set scan_flops 0
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        if {[regexp {^sg13g2_s?dfrbpq?_} [$master getName]]} {
            incr spare_flops
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_dfrbpq?_} [$master getName]]} {
        incr plain_flops
    }
    if {[regexp {^sg13g2_sdf} [$master getName]]} {
        incr scan_flops
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
judge [expr {abs($utilization - $::env(CHECK_UTILIZATION)) <= $::env(CHECK_TOLERANCE)}] \
    [format "utilization %.2f%% (cells %.0f um2, core %.0f um2, SRAMs %.0f um2), target %s +- %s" \
        $utilization $cell_area $core_area $sram_area $::env(CHECK_UTILIZATION) $::env(CHECK_TOLERANCE)]
set spare_utilization [expr {100.0 * ($cell_area + $spare_area) / ($core_area - $sram_area)}]
judge [expr {$spare_utilization <= $::env(CHECK_SPARE_LIMIT)}] \
    [format "utilization with spares %.2f%% (%d spare cells, %.0f um2, %.2f%% of the cells), limit %s%%" \
        $spare_utilization $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $::env(CHECK_SPARE_LIMIT)]
judge [expr {[microns [$die dy]] - [microns [$die dx]] > 15 && [microns [$die dy]] - [microns [$die dx]] < 27}] \
    [format "outline %.2f x %.2f um, about 21 um taller than wide" [microns [$die dx]] [microns [$die dy]]]

# SCAN
judge [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"
lappend report "note  $spare_flops spare flops left out by name"
lappend report "note  scan chains are not judged: they are stitched after this placement"

# SRAM PAIR
set upper {}
set lower {}
foreach inst $srams {
    lassign [bounds [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    judge [expr {[[$inst getMaster] getName] eq $::env(CHECK_SRAM)}] "$name is a $::env(CHECK_SRAM)"
    judge [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient], unrotated"
    judge [expr {$x0 == [$core xMin]}] "$name flush with the W edge"
    if {[$inst getOrient] eq "R0" && $y1 == [$core yMax]} {
        set upper [list $x0 $y0 $x1 $y1]
    } elseif {[$inst getOrient] eq "MX"} {
        set lower [list $x0 $y0 $x1 $y1]
    }
}
judge [expr {[llength $srams] == 2}] "[llength $srams] SRAMs"
if {$upper ne "" && $lower ne ""} {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    judge [expr {abs($gap - $strip) <= $dbu}] [format "pin edges face each other across %.2f um" [microns $gap]]
} else {
    judge 0 "an R0 SRAM flush with the N edge above an MX SRAM"
}

# KEEP-OUTS
set rows_in_halo 0
set cells_on_srams 0
set masters_on_srams [dict create]
foreach inst $srams {
    lassign [bounds [$inst getBBox]] x0 y0 x1 y1
    set keep_x0 [expr {$x0 - $halo}]
    set keep_y0 [expr {$y0 - $halo}]
    set keep_x1 [expr {$x1 + $halo}]
    set keep_y1 [expr {$y1 + $halo}]
    foreach row [$block getRows] {
        lassign [bounds [$row getBBox]] row_x0 row_y0 row_x1 row_y1
        if {$row_x0 < $keep_x1 && $row_x1 > $keep_x0 && $row_y0 < $keep_y1 && $row_y1 > $keep_y0} {
            incr rows_in_halo
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        lassign [bounds [$cell getBBox]] cell_x0 cell_y0 cell_x1 cell_y1
        set x [expr {($cell_x0 + $cell_x1) / 2}]
        set y [expr {($cell_y0 + $cell_y1) / 2}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr cells_on_srams
            dict incr masters_on_srams [[$cell getMaster] getName]
        }
    }
}
judge [expr {$rows_in_halo == 0}] "$rows_in_halo row pieces inside the SRAM halos of [microns $halo] um"
# Before legalization the placer may leave small cells on an SRAM's pin edge; the halo rows move them off.
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    judge [expr {$cells_on_srams == 0}] "$cells_on_srams cells placed over an SRAM $masters_on_srams"
} else {
    lappend report "note  $cells_on_srams cells over an SRAM before legalization $masters_on_srams"
}

# PIN SIDES
# Signal pins go on the inner S and E edges, in the half of each edge nearest the SE corner.
set wrong_side {}
set far {}
set clock_distance -1
set highest_pin_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name (unplaced)"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set highest_pin_layer [expr {max($highest_pin_layer, $level)}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] == [$die yMin]} {
                set distance [expr {[$die xMax] - $x}]
                set length [$die dx]
            } elseif {[$box xMax] == [$die xMax]} {
                set distance [expr {$y - [$die yMin]}]
                set length [$die dy]
            } else {
                lappend wrong_side $name
                continue
            }
            if {$distance > $length / 2} {
                lappend far $name
            }
            if {$name eq "clk_core"} {
                set clock_distance [microns $distance]
            }
        }
    }
}
judge [expr {![llength $wrong_side]}] "[llength $wrong_side] signal pins off the S and E edges [lrange $wrong_side 0 5]"
judge [expr {![llength $far]}] "[llength $far] signal pins in the outer half of their edge [lrange $far 0 5]"
judge [expr {$clock_distance >= 0 && $clock_distance <= 20}] "clk_core $clock_distance um from the SE corner"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
judge [expr {$highest_pin_layer > 0 && $highest_pin_layer <= $top_level}] "signal pins at most on $top_layer"

# SUPPLY LAYERS
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set supply_pin_layers {}
set too_high 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getRoutingLevel] > $supply_level} {
                incr too_high
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
judge [expr {$too_high == 0}] "$too_high supply shapes above $supply_layer"
set supply_pin_layers [lsort -unique $supply_pin_layers]
judge [expr {$supply_pin_layers eq [list $supply_layer]}] "block supply pins on {$supply_pin_layers}, planned $supply_layer"

lappend report [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
exit [expr {$failures ? 1 : 0}]
