# TRUNK BALANCE
# The tree builder balances the registers below each trunk end, but not one end against another, and the means of
# the ends' registers came out up to 0.6 ns apart. Each end whose registers are
# reached earlier on average than those of the latest end gets clock buffers ahead of it, one at a time, until it
# lies within half a buffer of that end. The partitions' ends stay as they are. The trunk is kept from repair, so
# an end is released for each insertion and kept again after it.
set block [ord::get_db_block]

proc end_registers {tap} {
    set pins {}
    set pending [list [list [[$tap findITerm X] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_buf_} [$master getName]]} {
                lappend pending [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[string match *lgcp* [$master getName]]} {
                lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $inverted]
            }
        }
    }
    return $pins
}

# A register behind a clock inverter sees the clock's rising edge as its pin's falling one.
proc mean_arrival {pins} {
    set total 0.0
    foreach entry $pins {
        lassign $entry pin inverted
        set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
        set total [expr {$total + [get_property [get_pins $pin] $edge]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The clk_core ends are named clk_trunk_tap_*, the clk_adc ones clk_trunk_adc_tap_*, and each clock is balanced
# on its own.
set step 0.13
foreach pattern {clk_trunk_tap_* clk_trunk_adc_tap_*} {
    set ends [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pins [end_registers $inst]
        if {[llength $pins] == 1 && [[[$block findInst [lindex [split [lindex $pins 0 0] /] 0]] getMaster] getName] eq \
                $::env(QUAD_MASTER)} continue
        dict set ends [$inst getName] $pins
    }
    if {[dict size $ends] < 2} {
        error "trunk_balance: [dict size $ends] trunk ends match $pattern"
    }

    set target [tcl::mathfunc::max {*}[lmap {name pins} $ends {mean_arrival $pins}]]
    dict for {name pins} $ends {
        set tap [$block findInst $name]
        lassign [$tap getLocation] x y
        set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        unset_dont_touch [get_cells $name]
        for {set count 0} {$count < 8 && [mean_arrival $pins] < $target - $step / 2} {incr count} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A] -location $location \
                -buffer_name clk_trunk_delay -net_name clknet_trunk_delay]
            set_dont_touch $buffer
            estimate_parasitics -placement
        }
        set_dont_touch [get_cells $name]
        puts [format "trunk balance: %s %d registers, mean arrival %.3f ns against %.3f, %d buffers" $name \
            [llength $pins] [mean_arrival $pins] $target $count]
    }
}
