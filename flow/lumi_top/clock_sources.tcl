# CLOCK SOURCES
# Each flop's clock is the first clock source on the way back from its clock pin, and its tree is the port at
# the end of that way. An odd number of inverters on the way makes it a falling-edge flop.
set ::clock_sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set ::clock_sources [get_full_name $source] [get_name $clock]
    }
}

proc clock_of {net} {
    set falling 0
    set clock ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {$clock eq "" && [dict exists $::clock_sources $port]} {
                set clock [dict get $::clock_sources $port]
            }
            return [list $port $clock $falling]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name "[$inst getName]/[[$driver getMTerm] getName]"
        if {$clock eq "" && [dict exists $::clock_sources $name]} {
            set clock [dict get $::clock_sources $name]
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {set falling [expr {!$falling}]; set input A}
            sg13g2_buf_* {set input A}
            sg13g2_slgcp_* {set input CLK}
            sg13g2_IOPad* {set input pad}
            default {error "clock_of: clock net [$net getName] comes from [$inst getName] ($master)"}
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} break
    }
    error "clock_of: a clock path ends before a port"
}
