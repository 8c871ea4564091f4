# SIZING SURVEY
# Times the routed partition at the slow corner with sign-off's extraction and the func constraints, and writes for
# every standard cell its kind, size, area and the worst setup slack over its signal pins.
foreach library $::env(SURVEY_LIBS) {
    read_liberty $library
}
read_db $::env(SURVEY_DB)
read_spef $::env(SURVEY_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(SURVEY_SDC)

# SMALLEST ALLOWED SIZE OF EACH FUNCTION
set smallest [dict create]
set handle [open $::env(SURVEY_ALLOWED)]
foreach cell [split [read $handle] \n] {
    if {[regexp {^(.+)_([0-9]+)$} [string trim $cell] -> function drive]} {
        if {![dict exists $smallest $function] || $drive < [dict get $smallest $function]} {
            dict set smallest $function $drive
        }
    }
}
close $handle
if {[dict size $smallest] < 20} {
    error "sizing survey: only [dict size $smallest] functions read from $::env(SURVEY_ALLOWED)"
}

# Buffers that the flow's repairs and port buffering put in, by the names that they give.
set repair_pattern {^(load_slew|fanout|max_cap|rebuffer|split|hold|input|output|wire|clone)[0-9]+$}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SURVEY_CELLS) w]
puts $out "instance\tcell\tkind\tdrive\tsmallest\tarea_um2\tsmallest_area_um2\tslack_ns"
set timed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set cell [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set drive ""
    set least ""
    set least_area ""
    if {[regexp {^(.+)_([0-9]+)$} $cell -> function drive] && [dict exists $smallest $function]} {
        set least [dict get $smallest $function]
        set small_master [[ord::get_db] findMaster ${function}_$least]
        if {$small_master eq "NULL"} {
            error "sizing survey: ${function}_$least is not in the library"
        }
        set least_area [expr {[$small_master getWidth] * [$small_master getHeight] / double($dbu * $dbu)}]
    }

    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
        error "sizing survey: $name is not in the timing network"
    }
    set slack ""
    set on_clock 0
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set on_clock 1
        }
        if {[sta::is_clock $pin]} {
            continue
        }
        set value [get_property $pin slack_max]
        if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne ""} {
        incr timed
    }

    if {[string match spare_* $name]} {
        set kind spare
    } elseif {$on_clock || $cell eq "sg13g2_slgcp_1"} {
        set kind clock
    } elseif {[regexp $repair_pattern $name] && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        set kind repair
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $cell]} {
        set kind physical
    } else {
        set kind logic
    }
    puts $out [join [list $name $cell $kind $drive $least [format %.4f $area] \
        [expr {$least_area eq "" ? "" : [format %.4f $least_area]}] \
        [expr {$slack eq "" ? "" : [format %.4f $slack]}]] \t]
}
close $out
if {$timed < 10000} {
    error "sizing survey: only $timed cells have a timed pin"
}

# ENDPOINTS
set out [open $::env(SURVEY_ENDS) w]
puts $out "endpoint\tslack_ns"
foreach path [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out "[get_full_name [$path pin]]\t[format %.4f [expr {[$path slack] * 1e9}]]"
}
close $out
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
