# CONSTRAINTS ON THE BUILT TREE
# The flow has dropped SDC_FILE by this step, so the constraints are read again under a name of their own.
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LUMI_ROOT)/flow/lumi_top/trunk_balance.tcl

# SRAM HOLD
# The SRAMs ask for long hold times at their inputs at the fast corner, and the estimate before routing reads short
# there. Hold repair therefore aims a margin further at their clock pins than at the flops.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(TOP_SRAM)"] -filter "name =~ *_CLK"]
set hold_uncertainty 0.05
set sram_extra [expr {$::env(TOP_SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_extra}] $sram_clock_pins

# ADC CAPTURE HOLD
# The ADC pins reach the capture flops from the pads, while the clock comes down a tree of about 2.5 ns, and after
# routing three capture flops missed hold by up to 0.25 ns that the estimate here had met. Their hold repair aims
# a margin further still.
set capture_clock_pins [get_pins -of_objects [get_cells {u_receive.u_capture.*_bits*}] -filter "name == CLK"]
set capture_extra [expr {$::env(TOP_CAPTURE_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $capture_extra}] $capture_clock_pins

# CLOCK INVERTERS
# The falling-edge clocks come through lumi_clock_inv, which the tree builder copies with drive 2, below the drive
# of 4 that clock nets allow. The copies are set back to drive 4 and kept so through repair.
set clock_inverters [get_cells -quiet {*_clock_inv.u_cell* *_sck_inv.u_cell*}]
foreach inverter $clock_inverters {
    if {[get_property [get_lib_cells -of_objects $inverter] name] ne "sg13g2_inv_4"} {
        replace_cell $inverter sg13g2_inv_4
    }
}
puts "clock inverters at drive 4: [llength $clock_inverters]"
set_dont_touch $clock_inverters

# CLOCK LEAVES ACROSS THE FENCES
# The tree builder gathers leaves without regard to the fences, and some leaves outside a bank strip drove
# registers inside it as well, over an SRAM 400 um away, whose clock pins then switched in 245 ps at the typical
# corner against the limit of 150. The strip's registers of such a leaf get a buffer of their own in the fence.
set split_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set fenced [dict create]
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        incr loads
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
            dict lappend fenced [$group getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict for {group_name pins} $fenced {
        if {[llength $pins] == $loads} continue
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
            -buffer_name clkbuf_fence -net_name clknet_fence]
        [[ord::get_db_block] findGroup $group_name] addInst [[ord::get_db_block] findInst [get_full_name $buffer]]
        incr split_leaves
    }
}
puts "clock leaves split at the fences: $split_leaves"

# HIGH-FANOUT TREES
# Repair after the clock tree took out buffers of the reset and scan enable trees and strung new ones, which left
# chains of up to 22 levels. The buffers and nets of every tree built in placement are therefore kept as they are.
proc tree_is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc tree_root {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![tree_is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc tree_keep {net} {
    set pending [list $net]
    set count 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![tree_is_buffer $inst] || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr count
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $count
}

set tree_roots [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match tree_buffer_* [$inst getName]]} {
        dict set tree_roots [tree_root [[$inst findITerm A] getNet]] 1
    }
}
foreach root [dict keys $tree_roots] {
    puts "trees kept: [$root getName], [tree_keep $root] buffers"
}

# PIN REPAIRS
source $::env(LUMI_ROOT)/flow/lumi_top/pin_repair.tcl

# REPAIR
# The tree's and the repairs' new cells join the bank fences that their loads lie in, before they are legalized.
repair_timing_helper
source $::env(LUMI_ROOT)/flow/lumi_top/fence_followers.tcl
detailed_placement
set_clock_uncertainty -hold $hold_uncertainty [concat $sram_clock_pins $capture_clock_pins]

# TREE REPORT
# Each clock pin reaches its tree through its bond pad and input pad cell, so those join the clock cell list here.
source $::env(LUMI_ROOT)/flow/common/clock_tree.tcl
set clock_cells [open $::env(LUMI_CELLS)/clock_cells.txt r]
set clock_cell_names [read $clock_cells]
close $clock_cells
set top_clock_cells $::env(OBJECTS_DIR)/clock_cells_top.txt
set clock_cells [open $top_clock_cells w]
puts -nonewline $clock_cells $clock_cell_names
puts $clock_cells "sg13g2_IOPadIn\nbondpad_70x70"
close $clock_cells
check_clock_cells $top_clock_cells
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
