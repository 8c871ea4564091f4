#!/usr/bin/env tclsh

source [file join [file dirname [info script]] scan_netlist.tcl]

# DRIVERS
# Each net's driver among the scan flops, the plain hop flops and the buffers, inverters and delay cells of
# repair, and where each scan flop's scan input connection stands in the text. A spare buffer or inverter has no
# output net and drives nothing.
set drivers [dict create]
set scan_inputs [dict create]
foreach cell $cells {
    lassign $cell master instance pins scan_span
    if {[dict exists $pins SCD] && [dict exists $pins Q]} {
        dict set drivers [dict get $pins Q] [list flop $instance [dict get $pins SCD]]
        dict set scan_inputs $instance [list [dict get $pins SCD] {*}$scan_span]
    } elseif {[regexp {^sg13g2_dfrbpq?_\d+$} $master] && [dict exists $pins Q]} {
        dict set drivers [dict get $pins Q] [list hop $instance [dict get $pins D]]
    } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master] && [dict exists $pins A] &&
            ([dict exists $pins X] || [dict exists $pins Y])} {
        set output [expr {[dict exists $pins X] ? [dict get $pins X] : [dict get $pins Y]}]
        dict set drivers $output [list buffer $instance [dict get $pins A]]
    }
}

# CHAIN 0 OF THE TOP
# Traced back from the first partition's scan_in[0], the last bit of its scan_in bus, to the scan-in pad
if {![regexp {lumi_quad\s+u_quad0\s*\([^;]*?\.scan_in\s*\(\s*\{([^\}]*)\}} $text -> bus]} {
    puts stderr "scan_top_cases: no scan_in bus on u_quad0"
    exit 2
}
set net [lindex [regexp -all -inline $name $bus] end]
set segment {}
while {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] kind instance input
    if {$kind eq "flop"} {
        lappend segment $instance
    }
    set net $input
}
if {[llength $segment] < 400} {
    puts stderr "scan_top_cases: the top segment of chain 0 has only [llength $segment] flops"
    exit 2
}

# CASES
# One copy opens the scan input of the 300th flop from the end of the top segment of chain 0. The other exchanges
# the places of its 100th and 110th flops from the end, which keeps the segment's length: each of the two takes the
# other's scan input, and the flop after each takes the other's output.
set cut [lindex $segment 299]
lassign [dict get $scan_inputs $cut] net first last
write_case [file join $folder scan_top_cut.v] [list [list $first $last ".SCD()"]]
puts "scan_top_cut.v: scan input of $cut opened, [llength $segment] flops in the top segment of chain 0"

write_exchange $segment 99 109 $scan_inputs $folder scan_top_order
