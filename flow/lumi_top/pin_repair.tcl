# SRAM INPUT BUFFERS
# The bank registers reach the SRAM inputs over wires of several hundred microns. After routing, those inputs broke
# the SRAM's slew limit, which is lowest at the typical corner (0.476 ns), and their nets broke the antenna rule.
# Every switching SRAM input therefore gets a buffer of its own beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getMaster]
        }
    }
    return NULL
}

proc pin_is_switching {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        return 0
    }
    set driver [pin_driver $net]
    if {$driver eq "NULL" || [string match sg13g2_tie* [$driver getName]]} {
        return 0
    }
    return [$iterm isInputSignal]
}

set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM)} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A_CLK" || ![pin_is_switching $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$inst getName]/$pin"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_input_buffer -net_name sram_input
        incr sram_buffers
    }
}
puts "SRAM input buffers: $sram_buffers"


# TEST PAD BUFFERS
# test_mode and scan_en are held constant by the constraints, so the repairs leave their nets alone, and both pads
# drive a tree whose root stood about 1 mm away. test_mode's pad pin then switched in 1.34 ns against the pad's
# limit of 1.2 ns, and scan_en's net broke the antenna rule, since the pad pin shows the router no diffusion.
# Each pad gets a buffer at its core pin. Their nets are roots of kept trees, so each is released for the
# insertion and kept again after it.
foreach pad_name {u_pad_test_mode u_pad_scan_en} {
    set pad [$block findInst $pad_name]
    set pad_net [[$pad findITerm p2c] getNet]
    lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
    $pad_net setDoNotTouch 0
    set pad_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$pad_net getName]] \
        -location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]] \
        -buffer_name pad_buffer -net_name pad_buffered]
    $pad_net setDoNotTouch 1
    [[[$block findInst [get_full_name $pad_buffer]] findITerm X] getNet] setDoNotTouch 1
}

# CHAIN HEAD DELAYS
# In shift mode the tester's inputs change at the clock edge at the pins, and a chain that starts at a rising-edge
# flop of the clk_core tree takes the pad's data about 3.4 ns after that edge at the slow corner. The flow times
# functional mode alone, where the ADC pins reach those flops only as bounded crossings, so it would never repair
# that hold. Six delay cells (about 0.45 ns each at the fast corner, 1 ns at the slow one) go between the pad and
# each such head, past the buffers that repair put behind the pad. They are kept from repair, which removed them
# as buffers that functional timing does not need.
source $::env(LUMI_ROOT)/flow/lumi_top/clock_sources.tcl

set head_delays 0
for {set chain 0} {$chain < 8} {incr chain} {
    set pad [$block findInst "g_adc_scan_in\\\[$chain\\\].u_pad"]
    if {$pad eq "NULL"} {
        error "pin_repair: no scan-in pad for chain $chain"
    }
    set heads {}
    set nets [list [[$pad findITerm p2c] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm [expr {[string match sg13g2_inv_* [[$load getMaster] getName]] ? "Y" : "X"}]] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend heads $iterm
                }
            }
        }
        set nets $next
    }
    foreach iterm $heads {
        if {[lindex [clock_of [[[$iterm getInst] findITerm CLK] getNet]] 2]} continue
        set head_pin [get_pins "[[$iterm getInst] getName]/SCD"]
        for {set cell 0} {$cell < 6} {incr cell} {
            set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $head_pin \
                -buffer_name scan_head_delay -net_name scan_head]
            set_dont_touch $delay
            incr head_delays
        }
    }
}
puts "chain head delay cells: $head_delays"
