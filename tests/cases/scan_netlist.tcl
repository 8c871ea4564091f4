if {[llength $argv] != 2} {
    puts stderr "usage: [file tail $argv0] NETLIST.v FOLDER"
    exit 2
}
lassign $argv netlist folder

set handle [open $netlist r]
set text [read $handle]
close $handle

# CELLS
# Each kit cell's master, name and pin nets, and where its scan input connection stands in the text
set name {\\\S+|[^\s(),{}]+}
set connection "\\.(\[A-Za-z_\]\[A-Za-z0-9_\]*)\\s*\\(\\s*($name)\\s*\\)"
set cells {}
foreach range [regexp -all -indices -inline {(?w)^\s*sg13g2_[a-z0-9_]+\s+(?:\\\S+|\S+)\s*\([^;]*\);} $text] {
    set statement [string range $text {*}$range]
    regexp {^\s*(\S+)\s+(\\\S+|\S+)} $statement -> master instance
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline $connection $statement] {
        dict set pins $pin $net
    }
    set scan_span {}
    if {[regexp -indices {\.SCD\s*\(\s*(?:\\\S+|[^\s()]+)\s*\)} $statement scan_range]} {
        set scan_span [list [expr {[lindex $range 0] + [lindex $scan_range 0]}] \
            [expr {[lindex $range 0] + [lindex $scan_range 1]}]]
    }
    lappend cells [list $master $instance $pins $scan_span]
}

# A copy of the netlist with each edit, a first and last character and the text to put in their place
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

# A copy of the netlist in which the flops at places NEAR and FAR of a chain, listed from its end, exchange places:
# each takes the other's scan input, and the flop after each takes the other's output. The chain keeps its length,
# and a file beside the case names the two flops.
proc write_exchange {chain near far scan_inputs folder case} {
    set edits {}
    foreach target [list $near $far [expr {$near - 1}] [expr {$far - 1}]] \
            source [list $far $near [expr {$far - 1}] [expr {$near - 1}]] {
        lassign [dict get $scan_inputs [lindex $chain $target]] net first last
        lappend edits [list $first $last ".SCD([lindex [dict get $scan_inputs [lindex $chain $source]] 0] )"]
    }
    write_case [file join $folder $case.v] $edits
    set flops [list [lindex $chain $near] [lindex $chain $far]]
    set handle [open [file join $folder $case.flops] w]
    puts $handle [join [lmap flop $flops {string trimleft $flop \\}] "\n"]
    close $handle
    puts "$case.v: [join $flops { and }] exchanged"
}
