#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: scan_shift.tcl -top MODULE -netlist FILE.v ... -lib LIBERTY ... -model FILE.v ...\
-chain IN:OUT ... -clock PORT ... -order MODULE=LIST ... -bench TESTBENCH.sv \[-hold PORT=VALUE ...\]\
\[-chain_report MODULE=LOG ...\] \[-used_spares LIST\] \[-margin CYCLES\] -timeout SECONDS -out DIR --\
SIMULATOR COMMAND"
    exit 2
}

proc fail_to_run {message} {
    puts stderr "scan_shift: $message"
    puts "FAIL"
    exit 2
}

set top ""
set netlists {}
set libraries {}
set models {}
set chains {}
set clocks {}
set holds {}
set chain_reports {}
set orders {}
set bench ""
set used_list ""
set margin 256
set seconds ""
set out ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top {set argv [lassign $argv top]}
        -netlist {set argv [lassign $argv value]; lappend netlists $value}
        -lib {set argv [lassign $argv value]; lappend libraries $value}
        -model {set argv [lassign $argv value]; lappend models $value}
        -chain {set argv [lassign $argv value]; lappend chains $value}
        -clock {set argv [lassign $argv value]; lappend clocks $value}
        -hold {set argv [lassign $argv value]; lappend holds $value}
        -chain_report {set argv [lassign $argv value]; lappend chain_reports $value}
        -order {set argv [lassign $argv value]; lappend orders $value}
        -bench {set argv [lassign $argv bench]}
        -used_spares {set argv [lassign $argv used_list]}
        -margin {set argv [lassign $argv margin]}
        -timeout {set argv [lassign $argv seconds]}
        -out {set argv [lassign $argv out]}
        -- {break}
        default usage
    }
}
set command $argv
if {$top eq "" || $out eq "" || $bench eq "" || ![llength $netlists] || ![llength $libraries] || ![llength $chains]
        || ![llength $clocks] || ![llength $orders] || ![llength $command]} {
    usage
}
if {![string is integer -strict $margin] || $margin < 32 || ![string is integer -strict $seconds]} usage

proc read_text {path} {
    if {![file readable $path]} {
        fail_to_run "can't read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

set started [clock milliseconds]
file mkdir $out

# LIBERTY
# Per cell: pin directions and functions, the flop's clock and data pins, and the clock gate's pins.
proc single_variable {function} {
    set function [string map {( "" ) "" " " ""} $function]
    if {[regexp {^(!?)([A-Za-z_][A-Za-z0-9_]*)(')?$} $function -> bang name prime]} {
        return [list $name [expr {$bang ne "" || $prime ne ""}]]
    }
    return {}
}

set cells [dict create]
foreach library $libraries {
    set stack {}
    set cell ""
    foreach line [split [read_text $library] "\n"] {
        set opens [regexp -all "\{" $line]
        set closes [regexp -all "\}" $line]
        if {[regexp {^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
            lappend stack [list $group $name]
            incr opens -1
            if {$group eq "cell"} {
                set cell $name
                dict set cells $cell [dict create pins {} functions {} kind logic clocked_on "" next_state "" \
                    state_names {} scan_in "" gate_in "" gate_out ""]
            } elseif {$cell ne "" && $group in {ff latch} && [llength $stack] == 3} {
                dict set cells $cell kind [expr {$group eq "ff" ? "flop" : "state"}]
                dict set cells $cell state_names [split [string map {" " ""} $name] ","]
            }
        } elseif {$cell ne "" && [regexp {^\s*([A-Za-z_]+)\s*:\s*"?([^";]*?)"?\s*;} $line -> attribute value]} {
            set groups [lmap entry $stack {lindex $entry 0}]
            set inner [lindex $stack end]
            set in_test_cell [expr {"test_cell" in $groups}]
            if {!$in_test_cell && [lindex $inner 0] in {pin bus}} {
                set pin [lindex $inner 1]
                switch -- $attribute {
                    direction {
                        if {$value ne "internal"} {
                            dict set cells $cell pins $pin $value
                        }
                    }
                    function {dict set cells $cell functions $pin $value}
                    clock_gate_clock_pin {if {$value eq "true"} {dict set cells $cell gate_in $pin}}
                    clock_gate_out_pin {if {$value eq "true"} {dict set cells $cell gate_out $pin}}
                }
            } elseif {$in_test_cell && [lindex $inner 0] eq "pin" && $attribute eq "signal_type"
                    && $value eq "test_scan_in"} {
                dict set cells $cell scan_in [lindex $inner 1]
            } elseif {!$in_test_cell && [lindex $inner 0] eq "ff" && [llength $stack] == 3} {
                if {$attribute eq "clocked_on"} {dict set cells $cell clocked_on $value}
                if {$attribute eq "next_state"} {dict set cells $cell next_state $value}
            } elseif {$attribute eq "clock_gating_integrated_cell"} {
                dict set cells $cell kind gate
            }
        }
        for {} {$opens > 0} {incr opens -1} {
            lappend stack [list {} {}]
        }
        for {} {$closes > 0} {incr closes -1} {
            set stack [lrange $stack 0 end-1]
            if {[llength $stack] < 2} {
                set cell ""
            }
        }
    }
}
if {![dict size $cells]} {
    fail_to_run "no cells read from $libraries"
}

# NETLISTS
# Each module's ports, instances and the nets of every pin bit. Modules defined here are followed through,
# all other instances are cells of the Liberty files.
proc plain_name {token} {
    if {[string index $token 0] eq "\\"} {
        set name [string range $token 1 end]
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            return $name
        }
        return "\\$name"
    }
    return $token
}

proc constant_bits {token} {
    if {![regexp {^(\d+)'([bBhH])([0-9a-fA-FxXzZ_]+)$} $token -> size base digits]} {
        fail_to_run "unread constant $token"
    }
    set digits [string tolower [string map {_ ""} $digits]]
    if {[string tolower $base] eq "h"} {
        set digits [string map {0 0000 1 0001 2 0010 3 0011 4 0100 5 0101 6 0110 7 0111 8 1000 9 1001 a 1010 b 1011
            c 1100 d 1101 e 1110 f 1111 x xxxx z zzzz} $digits]
    }
    set bits [string range [string repeat 0 $size]$digits end-[expr {$size - 1}] end]
    return [lmap bit [split $bits ""] {string cat "1'b" $bit}]
}

proc range_bits {name range} {
    if {![llength $range]} {
        return [list $name]
    }
    lassign $range high low
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {1} {incr bit $step} {
        lappend bits "$name\[$bit\]"
        if {$bit == $low} break
    }
    return $bits
}

# Expression tokens from position, up to a closing token, as net bits with the most significant first
proc expression_bits {module tokens position} {
    global modules
    set bits {}
    set token [lindex $tokens $position]
    if {$token eq "\{"} {
        incr position
        while {1} {
            lassign [expression_bits $module $tokens $position] inner position
            lappend bits {*}$inner
            set token [lindex $tokens $position]
            incr position
            if {$token eq "\}"} break
            if {$token ne ","} {
                fail_to_run "$module: unread concatenation near $token"
            }
        }
        return [list $bits $position]
    }
    if {[regexp {^\d*'} $token]} {
        return [list [constant_bits $token] [expr {$position + 1}]]
    }
    if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
        fail_to_run "$module: unread expression at $token"
    }
    set name [plain_name $token]
    incr position
    if {[lindex $tokens $position] eq "\["} {
        set high [lindex $tokens [expr {$position + 1}]]
        if {[lindex $tokens [expr {$position + 2}]] eq ":"} {
            set low [lindex $tokens [expr {$position + 3}]]
            incr position 5
        } else {
            set low $high
            incr position 3
        }
        if {$high == $low} {
            return [list [list "$name\[$high\]"] $position]
        }
        return [list [range_bits $name [list $high $low]] $position]
    }
    if {[dict exists $modules $module ranges $name]} {
        return [list [range_bits $name [dict get $modules $module ranges $name]] $position]
    }
    return [list [list $name] $position]
}

proc declared_names {module tokens} {
    set range {}
    set names {}
    set position 0
    while {$position < [llength $tokens]} {
        set token [lindex $tokens $position]
        if {$token in {wire tri}} {
            incr position
        } elseif {$token eq "\["} {
            set range [list [lindex $tokens [expr {$position + 1}]] [lindex $tokens [expr {$position + 3}]]]
            if {[lindex $tokens [expr {$position + 2}]] ne ":" || [lindex $tokens [expr {$position + 4}]] ne "\]"} {
                fail_to_run "$module: unread range in [join $tokens]"
            }
            incr position 5
        } elseif {$token eq ","} {
            incr position
        } elseif {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
            lappend names [plain_name $token]
            incr position
        } else {
            fail_to_run "$module: unread declaration [join $tokens]"
        }
    }
    return [list $range $names]
}

set modules [dict create]
set statements [dict create]
foreach netlist $netlists {
    set text [read_text $netlist]
    set text [regsub -all {//[^\n]*} $text ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    set text [regsub -all {\(\*.*?\*\)} $text ""]
    set text [regsub -all {(?n)^\s*`.*$} $text ""]
    set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhH][0-9a-fA-FxXzZ_]+|\d+|\S} $text]
    set module ""
    set statement {}
    foreach token $tokens {
        if {$module eq ""} {
            if {$token eq "module"} {
                set module "?"
            } else {
                fail_to_run "$netlist: text outside a module near $token"
            }
            continue
        }
        if {$module eq "?"} {
            set module [plain_name $token]
            if {[dict exists $modules $module]} {
                fail_to_run "module $module is defined twice"
            }
            dict set modules $module [dict create directions {} ranges {} port_names {} instances {} alias {}]
            set module_ports($module) {}
            set module_pins($module) {}
            dict set statements $module {}
            set statement {}
            continue
        }
        if {$token eq "endmodule"} {
            set module ""
            continue
        }
        if {$token eq ";"} {
            dict lappend statements $module $statement
            set statement {}
        } else {
            lappend statement $token
        }
    }
    if {$module ne ""} {
        fail_to_run "$netlist ends inside module $module"
    }
}
if {![dict exists $modules $top]} {
    fail_to_run "no module $top in $netlists"
}

# Declarations first, so that a whole vector can be named before its declaration is read
dict for {module list} $statements {
    set header [lindex $list 0]
    if {[lsearch -exact $header input] >= 0 || [lsearch -exact $header output] >= 0} {
        fail_to_run "$module: ports declared in the module header are not read"
    }
    foreach statement [lrange $list 1 end] {
        set kind [lindex $statement 0]
        if {$kind in {input output inout wire tri}} {
            lassign [declared_names $module [lrange $statement 1 end]] range names
            foreach name $names {
                if {[llength $range]} {
                    dict set modules $module ranges $name $range
                }
                if {$kind in {input output inout}} {
                    foreach bit [range_bits $name $range] {
                        dict set modules $module directions $bit $kind
                        lappend module_ports($module) $bit
                    }
                    dict set modules $module port_names $name $range
                }
            }
        }
    }
}

proc union {module left right} {
    global modules
    set left [resolve $module $left]
    set right [resolve $module $right]
    if {$left ne $right} {
        if {[string match "1'b*" $left]} {
            dict set modules $module alias $right $left
        } else {
            dict set modules $module alias $left $right
        }
    }
}

proc resolve {module net} {
    global modules
    while {[dict exists $modules $module alias $net]} {
        set net [dict get $modules $module alias $net]
    }
    return $net
}

proc assign_bits {module left right} {
    if {[llength $left] != [llength $right]} {
        fail_to_run "$module: assignment of [llength $right] bits to [llength $left]"
    }
    foreach target $left source $right {
        union $module $target $source
    }
}

dict for {module list} $statements {
    foreach statement [lrange $list 1 end] {
        set kind [lindex $statement 0]
        if {$kind in {input output inout wire tri}} {
            continue
        } elseif {$kind eq "assign"} {
            set position 1
            while {$position < [llength $statement]} {
                lassign [expression_bits $module $statement $position] left position
                if {[lindex $statement $position] ne "="} {
                    fail_to_run "$module: unread assignment [join $statement]"
                }
                lassign [expression_bits $module $statement [expr {$position + 1}]] right position
                assign_bits $module $left $right
                if {[lindex $statement $position] eq ","} {
                    incr position
                }
            }
        } elseif {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $kind]} {
            set master [plain_name $kind]
            set instance [plain_name [lindex $statement 1]]
            set position 2
            if {[lindex $statement $position] ne "("} {
                fail_to_run "$module: unread instance [lrange $statement 0 5]"
            }
            dict set modules $module instances $instance $master
            incr position
            while {[lindex $statement $position] ne ")"} {
                if {[lindex $statement $position] ne "."} {
                    fail_to_run "$module: instance $instance connects by position"
                }
                set pin [plain_name [lindex $statement [expr {$position + 1}]]]
                if {[lindex $statement [expr {$position + 2}]] ne "("} {
                    fail_to_run "$module: unread connection of $instance/$pin"
                }
                set position [expr {$position + 3}]
                set bits {}
                if {[lindex $statement $position] ne ")"} {
                    lassign [expression_bits $module $statement $position] bits position
                }
                if {[lindex $statement $position] ne ")"} {
                    fail_to_run "$module: unread connection of $instance/$pin"
                }
                incr position
                if {[lindex $statement $position] eq ","} {
                    incr position
                }
                if {[llength $bits] == 1 && !([dict exists $modules $master port_names $pin]
                        && [llength [dict get $modules $master port_names $pin]])} {
                    dict lappend module_pins($module) $instance [list $pin [lindex $bits 0]]
                    continue
                }
                set range [list [expr {[llength $bits] - 1}] 0]
                if {[dict exists $modules $master port_names $pin]} {
                    set range [dict get $modules $master port_names $pin]
                    set width [llength [range_bits $pin $range]]
                    if {$width != [llength $bits]} {
                        fail_to_run "$module: $instance/$pin has [llength $bits] bits, $master has $width"
                    }
                }
                foreach pin_bit [range_bits $pin $range] net $bits {
                    if {$pin_bit ne "" && $net ne ""} {
                        dict lappend module_pins($module) $instance [list $pin_bit $net]
                    }
                }
            }
        } else {
            fail_to_run "$module: unread statement [lrange $statement 0 5]"
        }
    }
}

# CONNECTIVITY
# Loads and drivers of every net of a module, with the direction of each pin bit
proc pin_direction {master pin_bit} {
    global modules cells
    if {[dict exists $modules $master]} {
        if {[dict exists $modules $master directions $pin_bit]} {
            return [dict get $modules $master directions $pin_bit]
        }
        return unknown
    }
    set base [regsub {\[\d+\]$} $pin_bit ""]
    if {[dict exists $cells $master pins $base]} {
        return [dict get $cells $master pins $base]
    }
    return unknown
}

set connectivity [dict create]
proc connect_module {module} {
    global modules connectivity module_ports module_pins
    if {[dict exists $connectivity $module]} return
    set loads [dict create]
    set drivers [dict create]
    set pin_nets [dict create]
    foreach port $module_ports($module) {
        set net [resolve $module $port]
        set direction [dict get $modules $module directions $port]
        if {$direction in {input inout}} {
            dict lappend drivers $net [list port $port]
        }
        if {$direction in {output inout}} {
            dict lappend loads $net [list port $port]
        }
    }
    dict for {instance list} $module_pins($module) {
        set master [dict get $modules $module instances $instance]
        foreach entry $list {
            lassign $entry pin_bit net
            set net [resolve $module $net]
            dict set pin_nets $instance $pin_bit $net
            set direction [pin_direction $master $pin_bit]
            if {$direction in {output inout}} {
                dict lappend drivers $net [list $instance $pin_bit]
            }
            if {$direction in {input inout unknown}} {
                dict lappend loads $net [list $instance $pin_bit]
            }
        }
    }
    dict set connectivity $module [dict create loads $loads drivers $drivers pins $pin_nets]
}

proc pin_net {module instance pin_bit} {
    global connectivity
    if {[dict exists $connectivity $module pins $instance $pin_bit]} {
        return [dict get $connectivity $module pins $instance $pin_bit]
    }
    return ""
}

proc net_loads {module net} {
    global connectivity
    if {[dict exists $connectivity $module loads $net]} {
        return [dict get $connectivity $module loads $net]
    }
    return {}
}

# CLOCK EDGES
# A clock pin is traced back through buffers, inverters, pads and clock gates to a port of its module, and the
# number of inversions on the way gives the edge.
set clock_sources [dict create]
proc clock_source {module net} {
    global modules cells connectivity clock_sources
    if {[dict exists $clock_sources $module $net]} {
        return [dict get $clock_sources $module $net]
    }
    set start $net
    set inverted 0
    set result ""
    for {set depth 0} {$depth < 1000 && $result eq ""} {incr depth} {
        set drivers {}
        if {[dict exists $connectivity $module drivers $net]} {
            set drivers [dict get $connectivity $module drivers $net]
        }
        if {[llength $drivers] != 1} {
            set result [list fault "clock net $net has [llength $drivers] drivers"]
            break
        }
        lassign [lindex $drivers 0] instance pin_bit
        if {$instance eq "port"} {
            set result [list port $pin_bit $inverted]
            break
        }
        set master [dict get $modules $module instances $instance]
        if {[dict exists $modules $master]} {
            connect_module $master
            set inner [clock_source $master [resolve $master $pin_bit]]
            if {[lindex $inner 0] eq "fault"} {
                set result [list fault "in $instance: [lindex $inner 1]"]
                break
            }
            set inverted [expr {$inverted ^ [lindex $inner 2]}]
            set net [pin_net $module $instance [lindex $inner 1]]
            if {$net eq ""} {
                set result [list fault "$instance/[lindex $inner 1] is open on a clock path"]
            }
            continue
        }
        if {![dict exists $cells $master]} {
            set result [list fault "clock net $net comes from $instance ($master)"]
            break
        }
        if {$pin_bit eq [dict get $cells $master gate_out] && [dict get $cells $master gate_in] ne ""} {
            set net [pin_net $module $instance [dict get $cells $master gate_in]]
            continue
        }
        set variable {}
        if {[dict exists $cells $master functions $pin_bit]} {
            set variable [single_variable [dict get $cells $master functions $pin_bit]]
        }
        if {![llength $variable] || [dict get $cells $master kind] ne "logic"} {
            set result [list fault "clock net $net comes from $instance/$pin_bit ($master)"]
            break
        }
        lassign $variable input inverting
        set inverted [expr {$inverted ^ $inverting}]
        set net [pin_net $module $instance $input]
        if {$net eq ""} {
            set result [list fault "$instance/$input ($master) is open on a clock path"]
        }
    }
    if {$result eq ""} {
        set result [list fault "clock net $start does not end at a port"]
    }
    dict set clock_sources $module $start $result
    return $result
}

# Edge of a flop as its port of the module and inversion
proc flop_clock {module instance} {
    global modules cells
    set master [dict get $modules $module instances $instance]
    set clocked_on [dict get $cells $master clocked_on]
    set variable [single_variable $clocked_on]
    if {![llength $variable]} {
        return [list fault "$instance ($master) is clocked on $clocked_on"]
    }
    lassign $variable clock_pin inverting
    set net [pin_net $module $instance $clock_pin]
    if {$net eq ""} {
        return [list fault "$instance/$clock_pin ($master) is open"]
    }
    set source [clock_source $module $net]
    if {[lindex $source 0] eq "fault"} {
        return $source
    }
    return [list port [lindex $source 1] [expr {[lindex $source 2] ^ $inverting}]]
}

# CHAIN TRACE
# From a net, through buffers, inverters and pads, to the next scan input of a flop, the scan input of a module
# instance, a plain flop that hands the chain across clock trees, or a port.
proc chain_sinks {module seeds start_port} {
    global modules cells connectivity
    set scan {}
    set hops {}
    set instances {}
    set ports {}
    set seen [dict create]
    set queue $seeds
    foreach seed $seeds {
        dict set seen [lindex $seed 0] 1
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        # A net at a port is not followed through cells, which would lead back in through its pad.
        set at_port 0
        foreach load [net_loads $module $net] {
            lassign $load instance pin_bit
            if {$instance eq "port" && $pin_bit ne $start_port} {
                lappend ports [list $pin_bit $inverted]
                set at_port 1
            }
        }
        foreach load [net_loads $module $net] {
            lassign $load instance pin_bit
            if {$instance eq "port"} continue
            set master [dict get $modules $module instances $instance]
            if {[dict exists $modules $master]} {
                if {[pin_direction $master $pin_bit] eq "input"} {
                    lappend instances [list $instance $pin_bit $inverted]
                }
                continue
            }
            if {![dict exists $cells $master]} continue
            set cell [dict get $cells $master]
            switch -- [dict get $cell kind] {
                flop {
                    if {[dict get $cell scan_in] ne ""} {
                        if {$pin_bit eq [dict get $cell scan_in]} {
                            lappend scan [list $instance $inverted]
                        }
                    } else {
                        lassign [single_variable [dict get $cell next_state]] data inverting
                        if {$data eq $pin_bit} {
                            lappend hops [list $instance [expr {$inverted ^ $inverting}]]
                        }
                    }
                }
                logic {
                    if {$at_port} continue
                    dict for {output function} [dict get $cell functions] {
                        set variable [single_variable $function]
                        if {[lindex $variable 0] ne $pin_bit} continue
                        set next [pin_net $module $instance $output]
                        if {$next eq "" || [dict exists $seen $next]} continue
                        dict set seen $next 1
                        lappend queue [list $next [expr {$inverted ^ [lindex $variable 1]}]]
                    }
                }
            }
        }
    }
    return [list $scan $instances $hops $ports]
}

# Output nets of a flop that carry its state, with their inversion
proc flop_outputs {module instance inverted} {
    global modules cells
    set master [dict get $modules $module instances $instance]
    lassign [dict get $cells $master state_names] true_name false_name
    set seeds {}
    dict for {output function} [dict get $cells $master functions] {
        set variable [single_variable $function]
        if {![llength $variable]} continue
        lassign $variable name inverting
        if {$name eq $false_name} {
            set inverting [expr {!$inverting}]
        } elseif {$name ne $true_name} {
            continue
        }
        set net [pin_net $module $instance $output]
        if {$net ne ""} {
            lappend seeds [list $net [expr {$inverted ^ $inverting}]]
        }
    }
    return $seeds
}

# Result: status (through, dead or fault), the flops as {path clock_port clock_inversion scan|plain
# data_inversion}, the port that ends the chain, the chain's inversion and the fault.
set module_chains [dict create]
proc trace_chain {module start_port target} {
    global modules cells module_chains
    if {$target eq "" && [dict exists $module_chains $module $start_port]} {
        return [dict get $module_chains $module $start_port]
    }
    connect_module $module
    set flops {}
    set visited [dict create]
    set seeds [list [list [resolve $module $start_port] 0]]
    set last $start_port
    set result ""
    while {$result eq ""} {
        lassign [chain_sinks $module $seeds $start_port] scan instances hops ports
        if {[llength $scan] > 1} {
            set result [list fault "forks after $last into [join [lmap item $scan {lindex $item 0}] {, }]"]
        } elseif {[llength $scan] == 1} {
            lassign [lindex $scan 0] instance inverted
            if {[dict exists $visited $instance]} {
                set result [list fault "loops back to $instance"]
                break
            }
            dict set visited $instance 1
            set clock [flop_clock $module $instance]
            if {[lindex $clock 0] eq "fault"} {
                set result $clock
                break
            }
            lappend flops [list $instance {*}[lrange $clock 1 2] scan $inverted]
            set seeds [flop_outputs $module $instance $inverted]
            set last $instance
            continue
        }

        # module instances that carry a chain through
        set through {}
        foreach item $instances {
            lassign $item instance pin_bit inverted
            set master [dict get $modules $module instances $instance]
            set inner [trace_chain $master $pin_bit ""]
            lassign $inner status inner_flops
            if {$status eq "dead" || ($status eq "through" && ![llength $inner_flops])} continue
            lappend through [list $instance $pin_bit $inverted $inner]
        }
        if {[llength $through] > 1} {
            set result [list fault "forks after $last into [join [lmap item $through {lindex $item 0}] {, }]"]
            break
        } elseif {[llength $through] == 1} {
            lassign [lindex $through 0] instance pin_bit inverted inner
            if {[dict exists $visited $instance/$pin_bit]} {
                set result [list fault "loops back to $instance/$pin_bit"]
                break
            }
            dict set visited $instance/$pin_bit 1
            lassign $inner status inner_flops end_port inner_inverted inner_fault
            foreach flop $inner_flops {
                lassign $flop path port clock_inverted kind data_inverted
                set net [pin_net $module $instance $port]
                if {$net eq ""} {
                    set result [list fault "$instance/$port is open on a clock path"]
                    break
                }
                set source [clock_source $module $net]
                if {[lindex $source 0] eq "fault"} {
                    set result $source
                    break
                }
                lassign $source source_kind source_port source_inverted
                lappend flops [list "$instance/$path" $source_port [expr {$clock_inverted ^ $source_inverted}] $kind \
                    [expr {$data_inverted ^ $inverted}]]
            }
            if {$result ne ""} break
            if {$status eq "fault"} {
                set result [list fault "in $instance from $pin_bit: $inner_fault"]
                break
            }
            set net [pin_net $module $instance $end_port]
            if {$net eq ""} {
                set result [list fault "$instance/$end_port is open"]
                break
            }
            set seeds [list [list $net [expr {$inverted ^ $inner_inverted}]]]
            set last "$instance/$end_port"
            continue
        }

        # plain falling-edge flops that hand the chain from one clock tree to another
        set falling {}
        foreach item $hops {
            lassign $item instance inverted
            set clock [flop_clock $module $instance]
            if {[lindex $clock 0] eq "port" && [lindex $clock 2]} {
                lappend falling [list $instance $inverted $clock]
            }
        }
        if {[llength $falling] > 1} {
            set names [join [lmap item $falling {lindex $item 0}] {, }]
            set result [list fault "forks after $last into the plain flops $names"]
        } elseif {[llength $falling] == 1 && !([llength $ports] == 1 && [lindex $ports 0 0] eq $target)} {
            lassign [lindex $falling 0] instance inverted clock
            if {[dict exists $visited $instance]} {
                set result [list fault "loops back to $instance"]
                break
            }
            dict set visited $instance 1
            lappend flops [list $instance {*}[lrange $clock 1 2] plain $inverted]
            set seeds [flop_outputs $module $instance $inverted]
            set last $instance
        } elseif {[llength $ports] > 1} {
            set result [list fault "forks after $last into the ports [join [lmap item $ports {lindex $item 0}] {, }]"]
        } elseif {[llength $ports] == 1} {
            lassign [lindex $ports 0] port inverted
            if {$target ne "" && $port ne $target} {
                set result [list fault "ends at $port instead of $target"]
            } else {
                set result [list through $flops $port $inverted ""]
            }
        } elseif {![llength $flops]} {
            set result [list dead {} "" 0 "reaches no scan flop"]
        } else {
            set result [list fault "breaks after $last"]
        }
    }
    if {[lindex $result 0] eq "fault"} {
        set result [list fault $flops "" 0 [lindex $result 1]]
    }
    if {$target eq ""} {
        dict set module_chains $module $start_port $result
    }
    return $result
}

# Scan flops of a module, with those of its module instances. Spare flops (spare_*) are counted apart, since they
# stay off the chains by name, and spare flops that a metal-only change used are not counted at all.
set used_spares [dict create]
proc scan_flop_count {module {prefix ""}} {
    global modules cells used_spares
    set count 0
    set spares 0
    dict for {instance master} [dict get $modules $module instances] {
        if {[dict exists $modules $master]} {
            lassign [scan_flop_count $master "$prefix$instance/"] inner inner_spares
            incr count $inner
            incr spares $inner_spares
        } elseif {[dict exists $cells $master] && [dict get $cells $master scan_in] ne ""} {
            if {[dict exists $used_spares $prefix$instance]} continue
            if {[string match spare_* $instance]} {
                incr spares
            } else {
                incr count
            }
        }
    }
    return [list $count $spares]
}

# Times at which the flops of a chain take the bit driven in the first cycle, and the shift cycles from scan input
# to scan output. Within a 40 ns cycle the bench drives the scan inputs at 5 ns, raises the clocks at 10 ns and
# lowers them at 30 ns, and samples the scan outputs at 2 ns of the next cycles; in eighths of a cycle that is 1, 2,
# 6 and 0.
proc capture_times {edges} {
    set time 1
    set times {}
    foreach edge $edges {
        set phase [expr {$edge eq "fall" ? 6 : 2}]
        set time [expr {($time - $phase) / 8 * 8 + 8 + $phase}]
        lappend times $time
    }
    return $times
}

proc shift_cycles {edges} {
    set time [lindex [concat 1 [capture_times $edges]] end]
    return [expr {$time / 8 + 1}]
}

# TRACE EVERY CHAIN
connect_module $top
set faults {}
set report_lines {}
set index 0
set traced {}
set traced_flops {}
foreach chain $chains {
    if {![regexp {^([^:]+):([^:]+)$} $chain -> input output]} {
        fail_to_run "chain $chain is not IN:OUT"
    }
    foreach port [list $input $output] {
        if {![dict exists $modules $top directions $port]} {
            fail_to_run "$port is not a port bit of $top"
        }
    }
    set result [trace_chain $top $input $output]
    lassign $result status flops end_port inverted fault
    set edges {}
    foreach flop $flops {
        lassign $flop path port clock_inverted kind
        if {$port ni $clocks} {
            lappend faults "chain $index: $path is clocked from $port, which the bench does not pulse"
        }
        lappend edges [expr {$clock_inverted ? "fall" : "rise"}]
    }
    set falling [llength [lsearch -all -exact $edges fall]]
    if {$status eq "through"} {
        set cycles [shift_cycles $edges]
        set line [format "chain %d %s -> %s: %d flops, %d falling-edge, %s, %d shift cycles" $index $input $output \
            [llength $flops] $falling [expr {$inverted ? "inverting" : "not inverting"}] $cycles]
    } else {
        set cycles -1
        set line [format "chain %d %s -> %s: %s after %d flops" $index $input $output $fault [llength $flops]]
        lappend faults "chain $index $fault"
    }
    lappend report_lines $line
    lappend traced_flops $flops
    lappend traced [list $input $output $status [llength $flops] $inverted $cycles \
        [llength [lsearch -all -exact -index 3 $flops scan]]]
    incr index
}

# USED SPARES
# The list names the spares that a metal-only change connected, one a line, as instances of the top module.
if {$used_list ne ""} {
    set number 0
    foreach line [split [read_text $used_list] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[llength $line] != 1} {
            fail_to_run "$used_list:$number: unread line '$line'"
        }
        dict set used_spares $line 1
    }
}

# Every scan flop must sit on one of the chains.
lassign [scan_flop_count $top] all_flops spare_flops
set reached 0
foreach entry $traced {
    incr reached [lindex $entry 6]
}
lappend report_lines "scan flops $all_flops, on the chains $reached"
lappend report_lines "$spare_flops spare flops left out by name"
if {$reached != $all_flops} {
    lappend faults "the chains reach $reached of $all_flops scan flops"
}

# A used spare flop is a functional flop outside the chains and is named in the report. With a list given, every
# other spare flop of the top must be idle: each input but its clock tied, and no output loaded.
proc tied {module net} {
    global modules cells connectivity
    if {[string match "1'b\[01\]" $net]} {
        return 1
    }
    if {![dict exists $connectivity $module drivers $net]} {
        return 0
    }
    set drivers [dict get $connectivity $module drivers $net]
    if {[llength $drivers] != 1} {
        return 0
    }
    lassign [lindex $drivers 0] instance pin_bit
    if {$instance eq "port"} {
        return 0
    }
    set master [dict get $modules $module instances $instance]
    return [expr {[dict exists $cells $master functions $pin_bit]
        && [dict get $cells $master functions $pin_bit] in {0 1}}]
}

if {$used_list ne ""} {
    set chained [dict create]
    foreach flops $traced_flops {
        foreach flop $flops {
            dict set chained [lindex $flop 0] 1
        }
    }
    set used_flops 0
    set used_other {}
    foreach name [lsort -dictionary [dict keys $used_spares]] {
        if {![dict exists $modules $top instances $name]} {
            lappend faults "the used spare $name is not an instance of $top"
            continue
        }
        set master [dict get $modules $top instances $name]
        if {![dict exists $cells $master] || [dict get $cells $master scan_in] eq ""} {
            lappend used_other $name
            continue
        }
        incr used_flops
        if {[dict exists $chained $name]} {
            lappend faults "the used spare flop $name lies on a chain"
        }
        set clock [flop_clock $top $name]
        if {[lindex $clock 0] eq "fault"} {
            set clocking "clock: [lindex $clock 1]"
        } else {
            set clocking "clocked on the [expr {[lindex $clock 2] ? "falling" : "rising"}] edge of [lindex $clock 1]"
        }
        lappend report_lines "used spare flop $name ($master): a functional flop outside the chains, $clocking"
    }
    lappend report_lines "used spare flops $used_flops, other used spares [expr {[llength $used_other] ?
        [join $used_other {, }] : {none}}]"

    set idle 0
    dict for {instance master} [dict get $modules $top instances] {
        if {![string match spare_* $instance] || [dict exists $used_spares $instance] || ![dict exists $cells $master]
                || [dict get $cells $master scan_in] eq ""} continue
        incr idle
        set clock_pin [lindex [single_variable [dict get $cells $master clocked_on]] 0]
        dict for {pin direction} [dict get $cells $master pins] {
            set net [pin_net $top $instance $pin]
            if {$direction eq "input" && $pin ne $clock_pin && ($net eq "" || ![tied $top $net])} {
                lappend faults "the spare flop $instance is not listed as used, but its $pin is\
                    [expr {$net eq "" ? "open" : "on $net, not tied"}]"
            } elseif {$direction eq "output" && $net ne "" && [llength [net_loads $top $net]]} {
                lappend faults "the spare flop $instance is not listed as used, but its $pin drives $net"
            }
        }
    }
    lappend report_lines "idle spare flops of $top: $idle with every input but the clock tied and no output loaded"
}

# FLOW REPORTS
# A chain report of the layout flow gives each chain's length in a module: for the top module the chains in the
# order given, for a module below it the chain from scan_in[K] to scan_out[K]. The netlist must agree with it.
set reported {}
foreach entry $chain_reports {
    if {![regexp {^([^=]+)=(.+)$} $entry -> module path]} usage
    if {![dict exists $modules $module]} {
        fail_to_run "no module $module for the chain report $path"
    }
    set lengths [dict create]
    foreach line [split [read_text $path] "\n"] {
        set pattern {scan chains: chain (\d+) (\d+) flops, (not inverting|inverting)}
        if {[regexp $pattern $line -> number length polarity]} {
            dict set lengths $number [list $length [expr {$polarity eq "inverting"}]]
        }
    }
    if {![dict size $lengths]} {
        fail_to_run "$path reports no chain"
    }
    if {$module eq $top} {
        if {[dict size $lengths] != [llength $chains]} {
            fail_to_run "$path reports [dict size $lengths] chains, not [llength $chains]"
        }
        set reported $lengths
        continue
    }
    dict for {number entry} $lengths {
        lassign $entry length inverted
        if {![dict exists $modules $module directions "scan_in\[$number\]"]} {
            fail_to_run "$module has no port scan_in\[$number\] for chain $number of $path"
        }
        lassign [trace_chain $module "scan_in\[$number\]" ""] status flops end_port traced_inverted fault
        lappend report_lines "$module chain $number: the flow reported $length flops, the netlist has [llength $flops]"
        if {$status ne "through" || $end_port ne "scan_out\[$number\]" || [llength $flops] != $length
                || $traced_inverted != $inverted} {
            set ending [expr {$end_port eq "" ? $fault : "to $end_port"}]
            lappend faults "$module chain $number has [llength $flops] flops $ending in the netlist,\
                the flow reported $length"
        }
    }
}
set expected {}
set inversions {}
set index 0
foreach entry $traced {
    lassign $entry input output status length inverted cycles
    if {[dict exists $reported $index]} {
        lassign [dict get $reported $index] reported_length reported_inverted
        lappend report_lines "chain $index: the flow reported $reported_length flops"
        if {$status ne "through" || $reported_length != $length || $reported_inverted != $inverted} {
            if {$status eq "through"} {
                lappend faults "chain $index has $length flops in the netlist, the flow reported $reported_length"
            }
            set cycles $reported_length
            set inverted $reported_inverted
        }
    }
    lappend expected $cycles
    lappend inversions $inverted
    incr index
}

# CHAIN ORDER
# The layout flow lists each chain of a module as its scan input, its flops in shift order and its scan output.
# A chain whose output is the scan input of a module instance goes on with that module's list.
proc netlist_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name"
}

set order_lists [dict create]
foreach entry $orders {
    if {![regexp {^([^=]+)=(.+)$} $entry -> module path]} usage
    if {![dict exists $modules $module]} {
        fail_to_run "no module $module for the chain order $path"
    }
    set chain ""
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(chain|in|flop|hop|out) (\S+)$} $line -> word value]} {
            fail_to_run "$path:$number: unread line '$line'"
        }
        if {$chain eq ""} {
            set allowed chain
        } elseif {[llength $chain] == 1} {
            set allowed in
        } else {
            set allowed {flop hop out}
        }
        if {$word ni $allowed} {
            fail_to_run "$path:$number: '$line' where [join $allowed { or }] was due"
        }
        switch -- $word {
            chain {set chain [list $value]}
            in {lappend chain $value {}}
            flop - hop {lset chain 2 [concat [lindex $chain 2] [list [list $word $value]]]}
            out {
                lassign $chain chain_number input flops
                if {[dict exists $order_lists $module $input]} {
                    fail_to_run "$path lists two chains from $input"
                }
                dict set order_lists $module $input [list $chain_number $flops $value]
                set chain ""
            }
        }
    }
    if {$chain ne ""} {
        fail_to_run "$path ends inside chain [lindex $chain 0]"
    }
    if {![dict exists $order_lists $module]} {
        fail_to_run "$path lists no chain"
    }
}
if {![dict exists $order_lists $top]} {
    fail_to_run "no chain order for $top"
}

# Instance path below a module as {module instance}, or empty where the netlist has no such instance
proc find_instance {module path} {
    global modules
    if {[dict exists $modules $module instances $path]} {
        return [list $module $path]
    }
    if {[regexp {^([^/]+)/(.+)$} $path -> instance rest] && [dict exists $modules $module instances $instance]} {
        set master [dict get $modules $module instances $instance]
        if {[dict exists $modules $master]} {
            return [find_instance $master $rest]
        }
    }
    return {}
}

# Clock port and inversion of a flop at an instance path
proc path_clock {module path} {
    global modules cells
    if {![dict exists $modules $module instances $path] && [regexp {^([^/]+)/(.+)$} $path -> instance rest]} {
        set master [dict get $modules $module instances $instance]
        connect_module $master
        set inner [path_clock $master $rest]
        if {[lindex $inner 0] eq "fault"} {
            return $inner
        }
        set net [pin_net $module $instance [lindex $inner 1]]
        if {$net eq ""} {
            return [list fault "$instance/[lindex $inner 1] is open on a clock path"]
        }
        set source [clock_source $module $net]
        if {[lindex $source 0] eq "fault"} {
            return $source
        }
        return [list port [lindex $source 1] [expr {[lindex $source 2] ^ [lindex $inner 2]}]]
    }
    set master [dict get $modules $module instances $path]
    if {![dict exists $cells $master] || [dict get $cells $master kind] ne "flop"} {
        return [list fault "$path is a $master, not a flop"]
    }
    return [flop_clock $module $path]
}

# Output pin of a flop cell that carries its state, and whether it inverts
proc state_pin {master} {
    global cells
    lassign [dict get $cells $master state_names] true_name false_name
    foreach inverting {0 1} {
        dict for {pin function} [dict get $cells $master functions] {
            if {[dict get $cells $master pins $pin] ne "output"} continue
            set variable [single_variable $function]
            if {$variable in [list [list $true_name $inverting] [list $false_name [expr {!$inverting}]]]} {
                return [list $pin $inverting]
            }
        }
    }
    return {}
}

proc reference {path} {
    set parts {}
    foreach part [split $path /] {
        lappend parts [expr {[string index $part 0] eq "\\" ? "$part " : $part}]
    }
    return [join $parts .]
}

# Every flop of every chain, in list order, with the cycles from a bit's entry to the reads at 2 ns and at 20 ns,
# its inversion and the hierarchical reference to its state
set probes {}
set index 0
foreach chain $chains entry $traced flops $traced_flops {
    lassign $entry input output
    set module $top
    set port $input
    set prefix ""
    set shown ""
    set listed {}
    while {1} {
        if {![dict exists $order_lists $module $port]} {
            fail_to_run "the chain order of $module has no chain from $port"
        }
        lassign [dict get $order_lists $module $port] number members end
        foreach member $members {
            lassign $member kind name
            lappend listed [list "$prefix[netlist_name $name]" "$shown$name"]
        }
        if {![regexp {^(.+)/([^/]+)$} $end -> listed_instance pin]} break
        set instance [netlist_name $listed_instance]
        if {![dict exists $modules $module instances $instance]} {
            fail_to_run "the chain order of $module ends at $end, which is not a pin of an instance"
        }
        set module [dict get $modules $module instances $instance]
        if {![dict exists $order_lists $module]} {
            fail_to_run "chain $number of the order enters $instance, but $module has no chain order"
        }
        set port $pin
        append prefix "$instance/"
        append shown "$listed_instance/"
    }
    if {$prefix eq "" && $end ne $output} {
        lappend faults "chain $index: the list ends at $end, the chain at $output"
    }

    # The netlist's order against the list's
    set traced_paths [lmap flop $flops {lindex $flop 0}]
    set listed_paths [lmap item $listed {lindex $item 0}]
    set differences {}
    for {set position 0} {$position < max([llength $traced_paths], [llength $listed_paths])} {incr position} {
        if {[lindex $traced_paths $position] ne [lindex $listed_paths $position]} {
            lappend differences $position
        }
    }
    lappend report_lines "chain $index: [llength $listed] flops listed, [llength $differences] places differ\
        from the netlist"
    if {[llength $differences]} {
        set first [lindex $differences 0]
        lappend faults "chain $index order differs from the list at [llength $differences] places, first at\
            position [expr {$first + 1}]: the netlist has [lindex $traced_paths $first], the list\
            [lindex $listed_paths $first]"
    }

    # Expected state of each listed flop
    set data_inversions [dict create]
    foreach flop $flops {
        dict set data_inversions [lindex $flop 0] [lindex $flop 4]
    }
    set edges {}
    set found {}
    foreach item $listed {
        lassign $item path name
        set location [find_instance $top $path]
        set edge rise
        if {![llength $location]} {
            lappend faults "chain $index: the listed flop $name is not in the netlist"
        } else {
            set clock [path_clock $top $path]
            if {[lindex $clock 0] eq "fault"} {
                lappend faults "chain $index: $name: [lindex $clock 1]"
                set location {}
            } else {
                if {[lindex $clock 1] ni $clocks} {
                    lappend faults "chain $index: the listed flop $name is clocked from [lindex $clock 1]"
                }
                set edge [expr {[lindex $clock 2] ? "fall" : "rise"}]
            }
        }
        lappend edges $edge
        lappend found $location
    }
    set position 0
    foreach item $listed time [capture_times $edges] location $found {
        lassign $item path name
        set probe "1'bx"
        if {[llength $location]} {
            lassign $location module instance
            set master [dict get $modules $module instances $instance]
            set pin [state_pin $master]
            if {![llength $pin]} {
                fail_to_run "no output pin of $master carries its state"
            }
            set probe "[expr {[lindex $pin 1] ? "~" : ""}]dut.[reference $path].[lindex $pin 0]"
        }
        set inverted 0
        if {[dict exists $data_inversions $path]} {
            set inverted [dict get $data_inversions $path]
        }
        incr position
        lappend probes [list $index $position $name [expr {($time + 7) / 8}] [expr {($time + 3) / 8}] $inverted \
            $probe]
    }
    incr index
}

set handle [open [file join $out scan_shift.rpt] w]
puts $handle [join $report_lines "\n"]
close $handle
foreach line $report_lines {
    puts "SCAN TRACE $line"
}
set trace_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "SCAN TRACE %.1f s" $trace_seconds]

# HARNESS
# The testbench shifts through a harness that holds the design's pins: the chain inputs and clocks come from the
# testbench, named ports are held, other inputs are held at 0 and every inout is pulled weakly low.
set hold_values [dict create]
foreach hold $holds {
    if {![regexp {^([^=]+)=([01])$} $hold -> name value]} {
        fail_to_run "hold $hold is not PORT=0 or PORT=1"
    }
    if {![dict exists $modules $top port_names $name]} {
        fail_to_run "held port $name is not a port of $top"
    }
    dict set hold_values $name $value
}
foreach name $clocks {
    if {![dict exists $modules $top port_names $name]} {
        fail_to_run "clock $name is not a port of $top"
    }
}

set chain_count [llength $chains]
set cycles [expr {[tcl::mathfunc::max 0 {*}$expected {*}[lmap probe $probes {lindex $probe 3}]] + $margin}]
set names {}
foreach chain $chains {
    lappend names "\"[string map {: { -> }} $chain]\""
}
set lines [list "// Generated by scan_shift.tcl for $top" "" "package scan_shift_chains;"]
lappend lines "  localparam int CHAINS = $chain_count;"
lappend lines "  localparam int CYCLES = $cycles;"
lappend lines "  localparam int COMPARED = $margin;"
lappend lines "  localparam int EXPECTED \[CHAINS\] = '{[join $expected {, }]};"
lappend lines "  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
lappend lines "  localparam string NAMES \[CHAINS\] = '{[join $names {, }]};"
lappend lines "  localparam int FLOPS = [llength $probes];"

proc array_values {values per_line} {
    set rows {}
    for {set first 0} {$first < [llength $values]} {incr first $per_line} {
        lappend rows "    [join [lrange $values $first [expr {$first + $per_line - 1}]] {, }]"
    }
    return [join $rows ",\n"]
}

foreach {type name field} {int FLOP_CHAIN 0 int FLOP_POSITION 1 int EARLY_LAG 3 int LATE_LAG 4 bit FLOP_INVERTED 5} {
    set values [lmap probe $probes {lindex $probe $field}]
    lappend lines "  localparam $type $name \[FLOPS\] = '{" "[array_values $values 32]};"
}
set quoted [lmap probe $probes {string cat \" [string map {\\ \\\\ \" \\\"} [lindex $probe 2]] \"}]
lappend lines "  localparam string FLOP_NAMES \[FLOPS\] = '{" "[array_values $quoted 1]};"
lappend lines "endpackage" ""

set last [expr {$chain_count - 1}]
lappend lines "module scan_shift_harness (" "  input  wire clock," "  input  wire \[$last:0\] chain_in," \
    "  output wire \[$last:0\] chain_out," "  output wire \[[expr {[llength $probes] - 1}]:0\] flop_state" ");" ""
set driven [dict create]
dict for {name range} [dict get $modules $top port_names] {
    set direction [dict get $modules $top directions [lindex [range_bits $name $range] 0]]
    lappend lines "  wire [expr {[llength $range] ? "\[[join $range :]\] " : ""}]$name;"
    if {$direction eq "inout"} {
        lappend lines "  assign (weak0, weak1) $name = '0;"
    }
}
lappend lines ""
set index 0
foreach chain $chains {
    lassign [split $chain :] input output
    lappend lines "  assign $input = chain_in\[$index\];" "  assign chain_out\[$index\] = $output;"
    dict set driven $input 1
    incr index
}
foreach name $clocks {
    foreach bit [range_bits $name [dict get $modules $top port_names $name]] {
        lappend lines "  assign $bit = clock;"
        dict set driven $bit 1
    }
}
dict for {name range} [dict get $modules $top port_names] {
    foreach bit [range_bits $name $range] {
        if {[dict exists $driven $bit] || [dict get $modules $top directions $bit] ne "input"} continue
        set value 0
        if {[dict exists $hold_values $name]} {
            set value [dict get $hold_values $name]
        }
        lappend lines "  assign $bit = 1'b$value;"
    }
}
set connections {}
dict for {name range} [dict get $modules $top port_names] {
    lappend connections "    .$name ($name)"
}
lappend lines "" "  $top dut (" [join $connections ",\n"] "  );" ""
set bit 0
foreach probe $probes {
    lappend lines "  assign flop_state\[$bit\] = [lindex $probe 6];"
    incr bit
}
lappend lines "" "endmodule"

set harness [file join $out scan_shift_harness.sv]
set handle [open $harness w]
puts $handle [join $lines "\n"]
close $handle

set list [file join $out scan_shift.f]
set handle [open $list w]
puts $handle [join [concat $netlists $models [list $harness $bench]] "\n"]
close $handle

# SIMULATION
set simulated [clock milliseconds]
set status 0
set checker [file join [file dirname [info script]] run_sim_check.tcl]
if {[catch {exec tclsh $checker -prefix SCAN -timeout $seconds -log [file join $out scan_shift.log] -list $list \
        -- {*}$command 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
        fail_to_run "the simulation check did not start: $output"
    }
    set status [lindex $code 2]
}
foreach line [split $output "\n"] {
    if {$line ni {PASS FAIL "child process exited abnormally"}} {
        puts $line
    }
}
puts [format "SCAN SIMULATION %.1f s for %d cycles of %d chains, %d flops read" \
    [expr {([clock milliseconds] - $simulated) / 1000.0}] $cycles $chain_count [llength $probes]]

# VERDICT
foreach fault $faults {
    puts "SCAN TRACE FAIL $fault"
}
if {$status == 2} {
    puts "FAIL"
    exit 2
}
if {$status != 0 || [llength $faults]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
