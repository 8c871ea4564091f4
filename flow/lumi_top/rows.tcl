# KEEP-OUTS
# Rows stop a halo short of every macro.
cut_rows -halo_width_x $::env(TOP_SRAM_HALO) -halo_width_y $::env(TOP_SRAM_HALO)

# ROWS UNDER BLOCKAGES
# A row that crosses a hard blockage in the mouths or channels is cut at the blockage's edges, and the part under
# the blockage stays as a row of its own. The blockage keeps cells out of it, and the grid script draws no rails
# there. Without those parts whole arms had no row at some heights, and check_placement then indexed its row table
# out of range on the fenced bank cells above such a gap. Outer parts narrower than 10 um are dropped as before.
set block [ord::get_db_block]
set row_min_width [expr {10 * [$block getDbUnitsPerMicron]}]
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] ||
            [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
        set site [$row getSite]
        set pitch [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$bounds xMin]
        set x1 [$bounds xMax]
        set y [$bounds yMin]
        odb::dbRow_destroy $row

        set west_sites [expr {max(0, ([$box xMin] - $x0) / $pitch)}]
        if {$west_sites * $pitch >= $row_min_width} {
            odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $pitch
        }

        set inner_start [expr {$x0 + max(0, ([$box xMin] - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set inner_sites [expr {(min($x1, [$box xMax]) - $inner_start) / $pitch}]
        if {$inner_sites > 0} {
            odb::dbRow_create $block ${name}_b $site $inner_start $y $orient HORIZONTAL $inner_sites $pitch
        }

        set east_start [expr {$x0 + (([$box xMax] - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($x1 - $east_start) / $pitch}]
        if {$east_sites * $pitch >= $row_min_width} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

# ROW STACK
# Every row height from the core's bottom to its top must hold a row somewhere, for the reason above.
set core [$block getCoreArea]
set heights {}
foreach row [$block getRows] {
    dict set heights [[$row getBBox] yMin] 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set missing {}
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    if {![dict exists $heights $y]} {
        lappend missing [format %.2f [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }
}
if {[llength $missing]} {
    error "rows: no row at [llength $missing] heights, the first at [lindex $missing 0] um"
}
puts "rows: [llength [$block getRows]] rows, one or more at each of [dict size $heights] heights"
