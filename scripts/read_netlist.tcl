proc plain_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return [string map {"\\" ""} $name]
}

# Fills netlist_master (instance to cell), netlist_pins (instance to pins and nets), netlist_nets (net to
# instances and pins), netlist_ports and netlist_alias, with names unescaped. A statement it can't read is an error.
proc read_netlist {path} {
    global netlist_master netlist_pins netlist_nets netlist_ports netlist_alias
    if {![file readable $path]} {
        error "can't read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    if {[llength [regexp -all -inline {(?n)^\s*module\s} $text]] != 1} {
        error "$path must hold one flat module"
    }
    set text [regsub -all {//[^\n]*} $text ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    set text [regsub -all {\mendmodule\M} $text ";"]

    set netlist_master [dict create]
    set netlist_pins [dict create]
    set netlist_nets [dict create]
    set netlist_ports [dict create]
    set netlist_alias [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|wire|reg|supply0|supply1|tri)\M} $statement]} continue
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction high low names]} {
            foreach name [split $names ","] {
                set name [plain_name $name]
                if {$high eq ""} {
                    dict set netlist_ports $name $direction
                } else {
                    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                        dict set netlist_ports "$name\[$bit\]" $direction
                    }
                }
            }
        } elseif {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$} $statement -> left right]} {
            dict set netlist_alias [plain_name $left] [plain_name $right]
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
            set name [plain_name $name]
            dict set netlist_master $name $master
            set pins {}
            foreach {match pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
                set value [string trim $value]
                if {$value eq ""} continue
                if {[regexp {^\d+'[bhd]} $value]} {
                    lappend pins $pin "constant $value"
                    continue
                }
                # A concatenation on a macro's bus pin gives its bits, the first element the highest.
                set elements [regexp -all -inline {\\\S+|[^\s,{}]+} $value]
                if {[string index $value 0] eq "\{"} {
                    set bit [llength $elements]
                    foreach element $elements {
                        incr bit -1
                        if {[regexp {^\d+'[bhd]} $element]} continue
                        set net [plain_name $element]
                        lappend pins "$pin\[$bit\]" $net
                        dict lappend netlist_nets $net [list $name "$pin\[$bit\]"]
                    }
                    continue
                }
                if {[llength $elements] != 1} {
                    error "unread connection of $name pin $pin: $value"
                }
                set net [plain_name $value]
                lappend pins $pin $net
                dict lappend netlist_nets $net [list $name $pin]
            }
            dict set netlist_pins $name $pins
        } else {
            error "unread statement in $path: [string range $statement 0 100]"
        }
    }
    if {![dict size $netlist_master]} {
        error "no instances read from $path"
    }
}

# The net a name stands for once assigns are followed
proc netlist_resolve {net} {
    global netlist_alias
    set seen {}
    while {[dict exists $netlist_alias $net] && $net ni $seen} {
        lappend seen $net
        set net [dict get $netlist_alias $net]
    }
    return $net
}

# Every name that an assign joins to the net, the net included
proc netlist_aliases {net} {
    global netlist_alias
    set net [netlist_resolve $net]
    set names [list $net]
    dict for {left right} $netlist_alias {
        if {[netlist_resolve $left] eq $net} {
            lappend names $left
        }
    }
    return [lsort -unique $names]
}

# Instance pins and ports on a net, wherever an assign joins names
proc netlist_net_users {net} {
    global netlist_nets netlist_ports
    set users {}
    foreach name [netlist_aliases $net] {
        if {[dict exists $netlist_nets $name]} {
            lappend users {*}[dict get $netlist_nets $name]
        }
        if {[dict exists $netlist_ports $name]} {
            lappend users [list PORT $name]
        }
    }
    return $users
}
