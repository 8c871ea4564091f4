#!/usr/bin/env tclsh

source [file join [file dirname [info script]] scan_netlist.tcl]

# DRIVERS
# Each net's driving flop or buffer, and where each flop's scan input connection stands in the text. Spare cells
# (spare_*) drive nothing and are passed over.
set drivers [dict create]
set scan_inputs [dict create]
foreach cell $cells {
    lassign $cell master instance pins scan_span
    if {[string match spare_* $instance]} continue
    if {[dict exists $pins SCD]} {
        dict set drivers [dict get $pins Q] [list flop $instance]
        dict set scan_inputs $instance [list [dict get $pins SCD] {*}$scan_span]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        dict set drivers [dict get $pins X] [list buffer [dict get $pins A]]
    }
}

# CHAIN 0 FROM ITS END
set chain {}
set net {scan_out[0]}
while {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] kind value
    if {$kind eq "buffer"} {
        set net $value
    } else {
        lappend chain $value
        set net [lindex [dict get $scan_inputs $value] 0]
    }
}
if {[llength $chain] < 800} {
    puts stderr "scan_chain_cases: chain 0 has only [llength $chain] flops"
    exit 2
}

# CASES
# One copy opens the scan input of the 700th flop from the end of chain 0. Another swaps the scan inputs of its
# 200th and 400th flops from the end, which shortens the chain by 200 flops and closes the flops between them
# into a ring. The third exchanges the places of its 250th and 260th flops from the end, which keeps its length.
set cut [lindex $chain 699]
lassign [dict get $scan_inputs $cut] net first last
write_case [file join $folder scan_cut.v] [list [list $first $last ".SCD()"]]
puts "scan_cut.v: scan input of $cut opened"

set near [lindex $chain 199]
set far [lindex $chain 399]
lassign [dict get $scan_inputs $near] near_net near_first near_last
lassign [dict get $scan_inputs $far] far_net far_first far_last
write_case [file join $folder scan_swap.v] [list [list $near_first $near_last ".SCD($far_net )"] \
    [list $far_first $far_last ".SCD($near_net )"]]
puts "scan_swap.v: scan inputs of $near and $far swapped"

write_exchange $chain 249 259 $scan_inputs $folder scan_order
