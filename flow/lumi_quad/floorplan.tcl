# SCAN FLOPS
# The flops become scan flops before the grid is built, so that the placement sees their final size.
set ::scan_enable_source port
set ::scan_input_fallback d
source $::env(LUMI_ROOT)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# HISTOGRAM SRAMS
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(QUAD_SRAM)} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
    error "floorplan: expected two $::env(QUAD_SRAM), found [llength $srams]"
}
lassign $srams upper lower
set sram_width [[$upper getMaster] getWidth]
set sram_height [[$upper getMaster] getHeight]
set strip [expr {round($::env(QUAD_SRAM_STRIP) * $dbu)}]
set halo [expr {round($::env(QUAD_SRAM_HALO) * $dbu)}]

# The pair fills the outer (NW) corner with its pin edges facing across the strip. MX is a mirror, not a rotation,
# so the SRAMs' Metal4 supply pins stay upright under the Metal5 straps.
set block_width $sram_width
set block_height [expr {2 * $sram_height + $strip}]
if {$block_width + $halo > [$core dx] || $block_height + $halo > [$core dy]} {
    error [format "floorplan: SRAM block %.1f x %.1f um with its halo does not fit the core %.1f x %.1f um" \
        [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}] \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
}

$upper setOrient R0
$upper setLocation [$core xMin] [expr {[$core yMax] - $sram_height}]
$upper setPlacementStatus LOCKED

$lower setOrient MX
$lower setLocation [$core xMin] [expr {[$core yMax] - $block_height}]
$lower setPlacementStatus LOCKED

foreach inst $srams {
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
