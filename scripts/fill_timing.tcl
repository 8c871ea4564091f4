# FILL TIMING BOUND
# The extraction reads wires alone, so no timing of a level sees its fill. This session extracts the level once as
# it is and, with FILL_GROUNDED=1, once with every fill square joined to a grounded special net. Floating squares
# add less capacitance to a wire than grounded ones, so the second extraction bounds what the fill can do to the
# level's paths. The top's chip fill lies in its filled GDS alone, and FILL_SQUARES names the list of its metal
# squares (flow/lumi_top/fill_squares.py), which are grounded with the rest. Prints FILL lines for the comparison in
# scripts/fill_timing.sh.

# The tool ends a script that stops on an error with status 1, so the script runs itself inside a catch that turns
# any error into status 2: a session that can't run is never read as a slack.
if {![info exists fill_inside]} {
    set fill_inside 1
    if {[catch {source [info script]} message]} {
        puts "FILL: CAN'T RUN, $message"
        exit 2
    }
    exit 0
}

set session_start [clock milliseconds]
foreach name {FILL_LEFS FILL_DEF FILL_LIBS FILL_RULES FILL_CAP_FACTOR FILL_SDC FILL_GROUNDED FILL_SPEF FILL_CHECK \
        FILL_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set squares_file [expr {[info exists ::env(FILL_SQUARES)] ? $::env(FILL_SQUARES) : ""}]
foreach path [list {*}$::env(FILL_LEFS) $::env(FILL_DEF) {*}$::env(FILL_LIBS) $::env(FILL_RULES) $::env(FILL_SDC) \
        {*}$squares_file] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}
set check $::env(FILL_CHECK)
if {$check ni {max min}} {
    error "FILL_CHECK is $check, not max or min"
}

# DESIGN
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "no fill in $::env(FILL_DEF)"
}

# GROUNDED FILL
if {$::env(FILL_GROUNDED)} {
    set net [odb::dbNet_create $block FILL_BOUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set squares 0
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr squares
    }
    puts "FILL $::env(FILL_LABEL) grounded squares $squares"
}

# GROUNDED CHIP FILL
if {$::env(FILL_GROUNDED) && $squares_file ne ""} {
    set tech [ord::get_db_tech]
    set handle [open $squares_file r]
    if {[gets $handle line] < 0 || ![regexp {^cell (\S+) units ([0-9]+)$} $line -> cell units]} {
        error "no cell and units line in $squares_file"
    }
    if {$cell ne [$block getName]} {
        error "the chip fill is drawn for $cell, not for [$block getName]"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    set layers [dict create]
    set chip_squares [dict create]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5} {
            error "unparsed line in $squares_file: $line"
        }
        lassign $line name x0 y0 x1 y1
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL" || $layer eq ""} {
                error "no layer $name in the LEF"
            }
            dict set layers $name $layer
        }
        set x0 [expr {round($x0 * $scale)}]
        set y0 [expr {round($y0 * $scale)}]
        set x1 [expr {round($x1 * $scale)}]
        set y1 [expr {round($y1 * $scale)}]
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
            error "$name square ($x0 $y0) ($x1 $y1) lies outside the die"
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 STRIPE
        dict incr chip_squares $name
    }
    close $handle
    if {[dict size $chip_squares] == 0} {
        error "no square in $squares_file"
    }
    dict for {name count} $chip_squares {
        puts "FILL $::env(FILL_LABEL) grounded chip squares $name $count"
    }
}

# PARASITICS
# The rules hold the nominal corner; the corner's capacitance factor scales it as the partition's views do.
set extraction_start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
set extraction_seconds [expr {([clock milliseconds] - $extraction_start) / 1000.0}]
set factor $::env(FILL_CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(FILL_SPEF)
read_spef $::env(FILL_SPEF)

# Total capacitance of every net in the SPEF, in its own unit, to show that the grounded fill was seen.
set handle [open $::env(FILL_SPEF) r]
set total 0.0
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set total [expr {$total + [lindex $line 2]}]
    }
}
close $handle

# TIMING
# Functional mode as sign-off reads it, with the clock propagated through the routed tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set slack [worst_slack -$check]
set tns [total_negative_slack -$check]
puts [format "FILL %s %s slack %.4f tns %.4f net_cap %.1f" $::env(FILL_LABEL) $check $slack $tns $total]
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 4

# RUN TIME AND MEMORY
set peak 0
if {![catch {open /proc/self/status r} handle]} {
    regexp -line {^VmHWM:\s+([0-9]+) kB} [read $handle] -> peak
    close $handle
}
puts [format "FILL %s resources seconds %.0f extraction %.0f peak_mb %.0f" $::env(FILL_LABEL) \
    [expr {([clock milliseconds] - $session_start) / 1000.0}] $extraction_seconds [expr {$peak / 1024.0}]]
