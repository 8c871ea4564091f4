# DATABASE FILL OF THE CHANGED LAYERS
# The fill of Metal1 to Metal3 gives way to the change: it is taken out and drawn again with the rules of these
# layers alone. Fill on every other layer must come out exactly as it went in.
read_db $::env(ECO_CHANGED_DB)
set block [ord::get_db_block]
set redrawn {Metal1 Metal2 Metal3}

proc fill_boxes {} {
    set boxes [dict create]
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        dict lappend boxes [[$fill getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {layer list} $boxes {
        dict set boxes $layer [lsort $list]
    }
    return $boxes
}

set before [fill_boxes]
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $redrawn} {
        odb::dbFill_destroy $fill
    }
}
density_fill -rules $::env(ECO_FILL_RULES)
set after [fill_boxes]

foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    puts [format "eco fill: %-10s %6d before %6d after" $layer [llength $old] [llength $new]]
    if {$layer ni $redrawn && $old ne $new} {
        error "eco fill: the fill of $layer changed"
    }
}

write_db $::env(ECO_FILL_DB)
