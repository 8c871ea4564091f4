# SCAN CHAIN TRACE
# Follows each chain from scan_in to scan_out through the buffers, inverters and delay cells that repair put in,
# and fails on a break, a fork, a chain that ends on a synchronizer's first stage or a scan flop that no chain reaches.
# Spare flops (spare_*) are not counted.
proc scan_loads {net} {
    set scan_inputs {}
    set ports {}
    set inversions {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend scan_inputs [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                    }
                }
            }
        }
    }
    return [list $scan_inputs $ports]
}

proc check_scan_chains {} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_twins]
    set all_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr all_flops
        }
    }
    puts "scan chains: $spare_flops spare flops left out by name"
    set faults {}
    set reached 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set inverted 0
        set last ""
        while {1} {
            lassign [scan_loads $net] scan_inputs ports
            if {[llength $scan_inputs] > 1} {
                lappend faults "chain $chain forks after [expr {$length ? $last : {scan_in}}]"
                break
            }
            if {![llength $scan_inputs]} {
                if {[lsearch -exact -index 0 $ports "scan_out\[$chain\]"] < 0} {
                    lappend faults "chain $chain breaks after $last"
                } else {
                    set inverted [expr {$inverted ^ [lindex [lsearch -exact -inline -index 0 $ports "scan_out\[$chain\]"] 1]}]
                }
                break
            }
            lassign [lindex $scan_inputs 0] inst step_inverted
            set inverted [expr {$inverted ^ $step_inverted}]
            set last [$inst getName]
            incr length
            if {$length > $all_flops} {
                lappend faults "chain $chain loops"
                break
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $chain breaks at $last, whose Q is open"
                break
            }
        }
        if {[string match {*.stage1*} $last]} {
            lappend faults "chain $chain ends on the synchronizer stage $last"
        }
        incr reached $length
        puts [format "scan chains: chain %d %d flops, %s, ends on %s" $chain $length \
            [expr {$inverted ? "inverting" : "not inverting"}] $last]
    }
    if {$reached != $all_flops} {
        lappend faults "the chains reach $reached of $all_flops scan flops"
    }
    if {[llength $faults]} {
        error "scan chains: [join $faults {; }]"
    }
}
