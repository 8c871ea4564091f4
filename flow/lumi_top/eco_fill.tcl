# FILL AFTER A METAL-ONLY CHANGE
# The database fill on Metal1 to Metal3 is drawn anew around the change's wires, and every other layer keeps the
# base's fill. The step runs in a proc, so that sourcing it sets no variable of the change session.
proc eco_fill_boxes {block} {
    set boxes [dict create]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        dict lappend boxes [[$fill getTechLayer] getName] \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$fill maskNumber] [$fill needsOPC]]
    }
    return $boxes
}

proc eco_fill {} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set redrawn_layers {Metal1 Metal2 Metal3}

    # RULES OF THE REDRAWN LAYERS
    # The router's Tcl has no JSON package, so the platform's file is cut by its text: the members of its layers
    # object are found by their braces, and those of the three layers are kept as they stand.
    set handle [open $::env(FILL_CONFIG)]
    set rules_text [read $handle]
    close $handle
    if {![regexp -indices {"layers"\s*:\s*\{} $rules_text layers_match]} {
        error "eco fill: no layers object in $::env(FILL_CONFIG)"
    }
    set layers_open [lindex $layers_match 1]
    set member_start [expr {$layers_open + 1}]
    set depth 0
    set quoted 0
    set members {}
    for {set index $layers_open} {$index < [string length $rules_text]} {incr index} {
        set char [string index $rules_text $index]
        if {$quoted} {
            if {$char eq "\\"} {
                incr index
            } elseif {$char eq "\""} {
                set quoted 0
            }
            continue
        }
        switch -- $char {
            "\"" {
                set quoted 1
            }
            "\{" {
                incr depth
            }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    lappend members [string range $rules_text $member_start [expr {$index - 1}]]
                    set layers_close $index
                    break
                }
            }
            "," {
                if {$depth == 1} {
                    lappend members [string range $rules_text $member_start [expr {$index - 1}]]
                    set member_start [expr {$index + 1}]
                }
            }
        }
    }
    if {![info exists layers_close]} {
        error "eco fill: the layers object of $::env(FILL_CONFIG) does not close"
    }
    set kept_members {}
    foreach member $members {
        if {[regexp {^\s*"([^"]+)"\s*:} $member -> name] && $name in $redrawn_layers} {
            lappend kept_members [string trim $member]
        }
    }
    if {[llength $kept_members] != [llength $redrawn_layers]} {
        error "eco fill: $::env(FILL_CONFIG) lacks rules for some of $redrawn_layers"
    }
    file mkdir [file dirname $::env(ECO_FILL_RULES)]
    set handle [open $::env(ECO_FILL_RULES) w]
    set layers "\n        [join $kept_members ",\n        "]\n    "
    set text "[string range $rules_text 0 $layers_open]$layers[string range $rules_text $layers_close end]"
    puts -nonewline $handle $text
    close $handle

    # REDRAW
    set before [eco_fill_boxes $block]
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $redrawn_layers} {
            odb::dbFill_destroy $fill
        }
    }
    density_fill -rules $::env(ECO_FILL_RULES)
    set after [eco_fill_boxes $block]

    # FILL BY LAYER
    # Every other layer must hold exactly the fill that it held before.
    puts [format "%-10s %8s %8s %8s" layer before after kept]
    set changed {}
    set emptied {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        if {[llength $old] == 0 && [llength $new] == 0} {
            continue
        }
        set seen [dict create]
        foreach box $old {
            dict set seen $box 1
        }
        set kept 0
        foreach box $new {
            if {[dict exists $seen $box]} {
                incr kept
            }
        }
        puts [format "%-10s %8d %8d %8d" $name [llength $old] [llength $new] $kept]
        if {$name in $redrawn_layers} {
            if {[llength $old] > 0 && [llength $new] == 0} {
                lappend emptied $name
            }
        } elseif {[lsort $old] ne [lsort $new]} {
            lappend changed $name
        }
    }
    if {[llength $changed] > 0} {
        error "eco fill: the fill changed on $changed, which must keep the base's fill"
    }
    if {[llength $emptied] > 0} {
        error "eco fill: no fill was drawn again on $emptied"
    }

    # FILL AGAINST WIRES
    # The router's DRC of the whole top takes about a second. Its markers are dropped again, so that the database
    # written after this holds none of them.
    drt::check_drc -output_file $::env(ECO_FILL_DRC) -marker_name eco_fill
    set category [$block findMarkerCategory eco_fill]
    set fill_faults 0
    foreach marker [$category getAllMarkers] {
        if {[$marker getComment] eq "fill"} {
            incr fill_faults
        }
    }
    odb::dbMarkerCategory_destroy $category
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts "eco fill: $fill_faults DRC faults on fill, in [format %.1f $seconds] s"
    if {$fill_faults > 0} {
        error "eco fill: $fill_faults DRC faults on fill, listed in $::env(ECO_FILL_DRC)"
    }
}

eco_fill
