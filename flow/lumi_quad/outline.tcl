source $::env(LUMI_ROOT)/flow/common/scan_cells.tcl

# CELL LIST
# The flow's floorplan step resizes cells before any later step sets the cell list, so it is set here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREA AT PLACEMENT
# The area is counted as global placement will see it: flops as scan flops, one tie cell for each tied pin and
# one buffer for each signal port.
set cell_area 0.0
set sram_area 0.0
set tie_pins 0
set tie_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [area_of $master $dbu]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master $dbu]}]
    if {[$master getName] in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
        incr tie_cells
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr tie_pins [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
    }
}
set tie_area [area_of [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]] $dbu]
set cell_area [expr {$cell_area + ($tie_pins - $tie_cells) * $tie_area}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        incr signal_ports
    }
}
set buffer_area [area_of [$db findMaster $::env(QUAD_PORT_BUFFER)] $dbu]
set cell_area [expr {$cell_area + $signal_ports * $buffer_area}]

# OUTLINE
# Utilization counts standard cells against the core less the SRAMs. The partition is taller than wide by a
# fixed step, so that the top's core stays square with the partitions mirrored into its corners.
set utilization $::env(QUAD_UTILIZATION)
set extra_height $::env(QUAD_EXTRA_HEIGHT)
set core_area [expr {$sram_area + $cell_area / $utilization}]
set width [expr {(-$extra_height + sqrt($extra_height * $extra_height + 4.0 * $core_area)) / 2.0}]

set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
if {$site eq "NULL"} {
    error "outline: no site $::env(PLACE_SITE)"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round(($width + $extra_height) / $row_height) * $row_height}]

# FROZEN CORE
# The outline was fixed at RTL freeze. Later RTL keeps it, and its utilization is printed beside the outline that
# the cells alone would give.
lassign $::env(QUAD_CORE_SIZE) frozen_width frozen_height
puts [format "outline: the cells alone give a core of %.2f x %.2f um; the frozen core %.2f x %.2f um holds them at %.2f%%" \
    $width $height $frozen_width $frozen_height [expr {100.0 * $cell_area / ($frozen_width * $frozen_height - $sram_area)}]]
set width $frozen_width
set height $frozen_height

# A margin of a few sites and one row keeps the rails and the SRAM straps off the block's edge, where they would
# become supply pins beside the TopMetal1 ones.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "outline: cells %.0f um2 at placement, SRAMs %.0f um2, core %.2f x %.2f um" \
    $cell_area $sram_area $width $height]
