# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# The pad ring joins IOVDD and IOVSS by abutment, so they have no grid, but they are supply nets all the same.
foreach name {IOVDD IOVSS} {
    [[ord::get_db_block] findNet $name] setSpecial
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS UNDER BLOCKAGES
# The rows that reach under the hard blockages of the mouths and channels hold no cells. They are taken out here
# and put back after pdngen by the grid checks, so that they get no rails. Rails there, with their via stacks up to
# TopMetal1, took half the upright tracks in the channels.
set ::blocked_rows {}
set block [ord::get_db_block]
set hard_blockages [lmap blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    $blockage getBBox
}]
foreach row [$block getRows] {
    set bounds [$row getBBox]
    foreach box $hard_blockages {
        if {[$bounds xMin] < [$box xMax] && [$bounds xMax] > [$box xMin] &&
            [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
            lappend ::blocked_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                [$row getSiteCount] [$row getSpacing]]
            odb::dbRow_destroy $row
            break
        }
    }
}
puts "pdn: [llength $::blocked_rows] rows under blockages taken out for pdngen"

# TOPMETAL1 STRAPS
# Where a TopMetal1 strap crosses the rows, via stacks down to Metal1 stand at every row and take most upright
# tracks. The straps are therefore spaced so that the two channels beside the north and south pairs lie halfway
# between straps, where the wires to the partitions' ports leave the channels into the centre. Over the north and
# south pairs TopMetal1 is the only upright layer for the signals between the strips and the centre, so the
# straps stand about 75.6 um apart rather than 37.8, with a whole number of spacings between the channels' centres.
# At 37.8 um they took a quarter of those tracks.
proc strap_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "pdn: no instance $name"
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core_box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set west_channel [expr {([lindex [strap_box u_quad0] 2] + [lindex [strap_box u_quad3] 2]) / 2.0}]
set east_channel [expr {([lindex [strap_box u_quad1] 0] + [lindex [strap_box u_quad2] 0]) / 2.0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM)} continue
    lassign [strap_box [$inst getName]] x0 y0 x1 y1
    if {$x0 > $west_channel && $x1 < $east_channel} {
        set pair_west $x0
        set pair_east $x1
        break
    }
}
if {![info exists pair_west]} {
    error "pdn: no SRAM pair between the partitions' inner edges"
}
set west_centre [expr {($west_channel + $pair_west) / 2.0}]
set east_centre [expr {($pair_east + $east_channel) / 2.0}]
set spacings [expr {int(($east_centre - $west_centre) / 75.6)}]
set strap_spacing [expr {round(($east_centre - $west_centre) / $spacings * 200.0) / 200.0}]
set strap_pitch [expr {2 * $strap_spacing}]
set strap_offset [expr {$west_centre - $core_x - $strap_spacing / 2.0}]
set strap_offset [expr {round(fmod($strap_offset, $strap_spacing) * 200.0) / 200.0}]
puts [format "pdn: TopMetal1 straps every %.3f um from %.3f um, channel centres at %.2f and %.2f um" \
    $strap_spacing $strap_offset $west_centre $east_centre]

# CORE GRID
# The ring on TopMetal1 and TopMetal2 takes the core supply pads. TopMetal2 straps cross the whole core, over the
# partitions too, and TopMetal1 straps run over the cross, where they feed the rails and the SRAM stripes. Every
# TopMetal2 line is wider than 5 um, so lines that run side by side keep 5 um apart (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# A partition's supply pins are its own TopMetal1 straps. The top adds no shape of its own there, only the vias
# from its TopMetal2 straps where they cross.
define_pdn_grid -name quad -macro -cells $::env(QUAD_MASTER) -grid_over_boundary
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins are upright Metal4 stripes, so Metal5 straps cross them and rise to TopMetal1. A pitch
# under 47 um puts a VDD strap over the short VDD! pins along the pin edge, in R0 and in MX.
define_pdn_grid -name sram -macro -cells $::env(TOP_SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
