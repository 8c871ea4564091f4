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
