#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: scan_chain_cases.tcl NETLIST.v FOLDER"
    exit 2
}
lassign $argv netlist folder

set handle [open $netlist r]
set text [read $handle]
close $handle

# DRIVERS
# Each net's driving flop or buffer, and where each flop's scan input connection stands in the text
set drivers [dict create]
set scan_inputs [dict create]
set connection {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^\s()]+)\s*\)}
foreach range [regexp -all -indices -inline {(?w)^\s*sg13g2_[a-z0-9_]+\s+(?:\\\S+|\S+)\s*\([^;]*\);} $text] {
    set statement [string range $text {*}$range]
    regexp {^\s*(\S+)\s+(\\\S+|\S+)} $statement -> master instance
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline $connection $statement] {
        dict set pins $pin $net
    }
    if {[dict exists $pins SCD]} {
        dict set drivers [dict get $pins Q] [list flop $instance]
        regexp -indices {\.SCD\s*\(\s*(?:\\\S+|[^\s()]+)\s*\)} $statement scan_range
        dict set scan_inputs $instance [list [dict get $pins SCD] [expr {[lindex $range 0] + [lindex $scan_range 0]}] \
            [expr {[lindex $range 0] + [lindex $scan_range 1]}]]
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

proc write_case {path edits} {
    global text
    set copy $text
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last replacement
        set copy [string replace $copy $first $last $replacement]
    }
    set handle [open $path w]
    puts -nonewline $handle $copy
    close $handle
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

# Each of the two flops takes the other's scan input, and the flop after each takes the other's output.
set near [lindex $chain 249]
set far [lindex $chain 259]
set edits {}
foreach target {249 259 248 258} source {259 249 258 248} {
    lassign [dict get $scan_inputs [lindex $chain $target]] net first last
    lappend edits [list $first $last ".SCD([lindex [dict get $scan_inputs [lindex $chain $source]] 0] )"]
}
write_case [file join $folder scan_order.v] $edits
set handle [open [file join $folder scan_order.flops] w]
puts $handle [join [lmap flop [list $near $far] {string trimleft $flop \\}] "\n"]
close $handle
puts "scan_order.v: $near and $far exchanged"
