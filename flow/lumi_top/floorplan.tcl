# SCAN FLOPS
# The flops become scan flops before the grid is built, so that the placement sees their final size. At the chip
# top the enable is the core side of the scan_en pad, not the pin itself.
set ::scan_enable_source pad
set ::scan_input_fallback none
source $::env(LUMI_ROOT)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [expr {round($step * $dbu)}]
    return [expr {round(double($value) / $grid) * $grid}]
}

proc put {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# PARTITIONS
# Quadrant q is u_quadq. Each copy is mirrored so that its own S and E edges, which hold its pins, face the centre.
set quads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(QUAD_MASTER)} continue
    if {![regexp {^u_quad([0-3])$} [$inst getName] -> quadrant]} {
        error "floorplan: unexpected partition [$inst getName]"
    }
    dict set quads $quadrant $inst
}
if {[dict size $quads] != 4} {
    error "floorplan: expected four $::env(QUAD_MASTER), found [dict size $quads]"
}
set quad_master [[dict get $quads 0] getMaster]
set quad_width [$quad_master getWidth]
set quad_height [$quad_master getHeight]

put [dict get $quads 0] R0 [$core xMin] [expr {[$core yMax] - $quad_height}]
put [dict get $quads 1] MY [expr {[$core xMax] - $quad_width}] [expr {[$core yMax] - $quad_height}]
put [dict get $quads 2] R180 [expr {[$core xMax] - $quad_width}] [$core yMin]
put [dict get $quads 3] MX [$core xMin] [$core yMin]

# CROSS
set west [expr {[$core xMin] + $quad_width}]
set east [expr {[$core xMax] - $quad_width}]
set south [expr {[$core yMin] + $quad_height}]
set north [expr {[$core yMax] - $quad_height}]

# BANK PAIRS
# Bank k of both buffers forms a pair in one half-arm: bank 0 north, 1 east, 2 south, 3 west. Buffer 0 is the
# upper SRAM (R0, pins on its lower edge) and buffer 1 the lower one (MX, pins on its upper edge), so their pin
# edges face across the strip. MX is a mirror, which keeps the Metal4 supply pins upright under Metal5.
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM)} continue
    if {![regexp {g_bank\\?\[([0-3])\\?\]\.u_bank\.u_ram([01])\.} [$inst getName] -> bank buffer]} {
        error "floorplan: can't tell the bank of [$inst getName]"
    }
    dict set srams $bank $buffer $inst
}
foreach bank {0 1 2 3} {
    foreach buffer {0 1} {
        if {![dict exists $srams $bank $buffer]} {
            error "floorplan: no SRAM for bank $bank, buffer $buffer"
        }
    }
}
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set strip [snap [expr {$::env(TOP_SRAM_STRIP) * $dbu}] 0.005]
set pair_height [expr {2 * $sram_height + $strip}]

# Each pair sits at the centre end of its half-arm, in the middle of the arm's width.
set across_x [snap [expr {($west + $east - $sram_width) / 2.0}] 0.005]
set across_y [snap [expr {($south + $north - $pair_height) / 2.0}] 0.005]
set pair_origin [dict create \
    0 [list $across_x $north] \
    1 [list $east $across_y] \
    2 [list $across_x [expr {$south - $pair_height}]] \
    3 [list [expr {$west - $sram_width}] $across_y]]
dict for {bank origin} $pair_origin {
    lassign $origin x y
    put [dict get $srams $bank 1] MX $x $y
    put [dict get $srams $bank 0] R0 $x [expr {$y + $sram_height + $strip}]
}

# GEOMETRY
# Each partition lies in its corner of the core, every pair inside its arm, and each partition faces the two pairs
# beside it across a channel of at most 30 um, with room for the rows' halo on the SRAM side.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set faults {}
set halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set limit [expr {round(30.0 * $dbu)}]
foreach {quadrant corner_x corner_y} [list 0 xMin yMax 1 xMax yMax 2 xMax yMin 3 xMin yMin] {
    lassign [box_of [dict get $quads $quadrant]] x0 y0 x1 y1
    set outer_x [expr {$corner_x eq "xMin" ? $x0 : $x1}]
    set outer_y [expr {$corner_y eq "yMin" ? $y0 : $y1}]
    if {$outer_x != [$core $corner_x] || $outer_y != [$core $corner_y]} {
        lappend faults "u_quad$quadrant is not in its corner"
    }
}
set neighbours {0 {0 3} 1 {0 1} 2 {1 2} 3 {2 3}}
foreach {quadrant banks} $neighbours {
    lassign [box_of [dict get $quads $quadrant]] qx0 qy0 qx1 qy1
    foreach bank $banks {
        lassign [box_of [dict get $srams $bank 0]] ax0 ay0 ax1 ay1
        lassign [box_of [dict get $srams $bank 1]] bx0 by0 bx1 by1
        set px0 [expr {min($ax0, $bx0)}]
        set py0 [expr {min($ay0, $by0)}]
        set px1 [expr {max($ax1, $bx1)}]
        set py1 [expr {max($ay1, $by1)}]
        set gap [expr {max($px0 - $qx1, $qx0 - $px1, $py0 - $qy1, $qy0 - $py1)}]
        puts [format "floorplan: u_quad%d to bank pair %d, channel %.2f um" $quadrant $bank [microns $gap]]
        if {$gap > $limit || $gap < $halo} {
            lappend faults [format "u_quad%d to bank pair %d is %.2f um" $quadrant $bank [microns $gap]]
        }
    }
}
foreach inst [concat [dict values $quads] {*}[lmap {bank pair} $srams {dict values $pair}]] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
}
foreach {quadrant inst} $quads {
    lassign [box_of $inst] x0 y0
    if {$x0 % round(0.48 * $dbu) || $y0 % round(0.42 * $dbu)} {
        lappend faults "u_quad$quadrant is off the track grid"
    }
}
if {[llength $faults]} {
    error "floorplan: [join $faults {; }]"
}

# NORTH AND SOUTH MOUTHS
# Over the north and south pairs only TopMetal1 runs upright, so every cell placed beyond a pair adds wires that
# cross it there. The mouths therefore take no cells, and the pads on those sides reach their registers over the
# pair instead. Without this the placer spilled centre and bank logic into both mouths, and global routing
# overflowed over the pairs.
set mouth_halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set north_mouth [expr {[lindex [box_of [dict get $srams 0 0]] 3] + $mouth_halo}]
set south_mouth [expr {[lindex [box_of [dict get $srams 2 1]] 1] - $mouth_halo}]
foreach {y0 y1} [list $north_mouth [$core yMax] [$core yMin] $south_mouth] {
    set blockage [odb::dbBlockage_create $block $west $y0 $east $y1]
    puts [format "floorplan: no cells in (%.2f %.2f) to (%.2f %.2f)" [microns $west] [microns $y0] \
        [microns $east] [microns $y1]]
}

# NORTH AND SOUTH BANK FENCES
# The logic of the north and south banks is fenced into the strip of its pair. Left free, the placer split each
# bank's adder and DOUT registers between the strip and the centre, and the 185 wires between the halves crossed
# the inner SRAM on TopMetal1, more than it has tracks for. The placers keep a cell that joins no fence out of the
# strip, inclusive fence or not, so the gates whose loads all lie in a bank join it too, here and after each
# repair.
foreach bank {0 2} {
    lassign [box_of [dict get $srams $bank 1]] x0 y0 x1 y1
    lassign [box_of [dict get $srams $bank 0]] u0 v0 u1 v1
    set region [odb::dbRegion_create $block "bank${bank}_strip"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {$y1 + $halo}] $x1 [expr {$v0 - $halo}]
    set group [odb::dbGroup_create $region "bank${bank}_logic"]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp "^u_core\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\." [$inst getName]]} continue
        $group addInst $inst
        incr members
    }
    if {$members == 0} {
        error "floorplan: no cells found for bank $bank"
    }
    puts [format "floorplan: bank %d fenced with %d cells into (%.2f %.2f) to (%.2f %.2f)" $bank $members \
        [microns $x0] [microns [expr {$y1 + $halo}]] [microns $x1] [microns [expr {$v0 - $halo}]]]
}
source $::env(LUMI_ROOT)/flow/lumi_top/fence_followers.tcl

# CHANNELS
# At 28 um a channel holds a few rows beside the partition, and the placer filled them with bank and bus logic.
# The channels are kept for the wires to the partitions' ports, which otherwise overflowed at the inner corners.
set channels {}
foreach bank {0 2} {
    lassign [box_of [dict get $srams $bank 0]] x0 y0 x1 y1
    lassign [box_of [dict get $srams $bank 1]] u0 v0 u1 v1
    set y0 [expr {min($y0, $v0)}]
    set y1 [expr {max($y1, $v1)}]
    lappend channels [list $west $y0 $x0 $y1] [list $x1 $y0 $east $y1]
}
foreach bank {1 3} {
    lassign [box_of [dict get $srams $bank 1]] x0 y0 x1 y1
    lassign [box_of [dict get $srams $bank 0]] u0 v0 u1 v1
    lappend channels [list $x0 $south $x1 $y0] [list $x0 $v1 $x1 $north]
}
# The squares where the channels meet at the partitions' inner corners, which all the wires there cross.
lassign [box_of [dict get $srams 0 1]] x0 y0 x1 y1
lassign [box_of [dict get $srams 1 1]] u0 v0 u1 v1
lassign [box_of [dict get $srams 1 0]] p0 q0 p1 q1
lappend channels [list $west $south $x0 $v0] [list $x1 $south $east $v0] [list $west $q1 $x0 $north] \
    [list $x1 $q1 $east $north]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "floorplan: no cells in (%.2f %.2f) to (%.2f %.2f)" [microns $x0] [microns $y0] [microns $x1] \
        [microns $y1]]
}

foreach inst [concat [dict values $quads] {*}[lmap {bank pair} $srams {dict values $pair}]] {
    lassign [box_of $inst] x0 y0 x1 y1
    puts [format "floorplan: %-40s %-4s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
