# Legalizes the new and resized cells of a routed database alone. Every other placed cell is locked around the
# detailed placement and set back to PLACED after it.
proc legalize_changed {block changed} {
    set keep [dict create]
    foreach inst $changed {
        dict set keep [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
