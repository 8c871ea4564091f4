# METAL-ONLY TRIAL
# A scratch change on a copy of the routed top: metal revision bit 0 moves from its tie-low to its tie-high cell,
# and the spare buffer and one spare flop of the cluster nearest the core's centre are wired into real nets. Only
# connections change, and only the touched nets are routed again.
read_db $::env(TRIAL_DB)
source $::env(TRIAL_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set report [open $::env(TRIAL_REPORT) w]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# The spares, the revision ties and their tie nets are dont_touch, which also refuses a change of connection. The
# flag is lifted for the change and set again before the database is written.
set released {}
proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc move_pin {iterm net} {
    release [$iterm getInst]
    release [$iterm getNet]
    release $net
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

global_route -start_incremental

# REVISION BIT 0
set tie_low [$block findInst {u_core.u_regs.u_metal_revision.g_bit[0].u_tie_lo}]
set tie_high [$block findInst {u_core.u_regs.u_metal_revision.g_bit[0].u_tie_hi}]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
    error "metal trial: the tie pair of metal revision bit 0 is missing"
}
# The two cells swap nets, so that the tie-low keeps the open net that the tie-high had.
set bit_net [[$tie_low findITerm L_LO] getNet]
set high_pin [$tie_high findITerm L_HI]
set open_net [$high_pin getNet]
foreach object [list $tie_low $tie_high $bit_net $open_net] {
    release $object
}
touch $open_net
touch $bit_net
$high_pin disconnect
[$tie_low findITerm L_LO] disconnect
$high_pin connect $bit_net
[$tie_low findITerm L_LO] connect $open_net
puts $report "revision bit 0: net [$bit_net getName] moved from [$tie_low getName]/L_LO to [$tie_high getName]/L_HI"

# CLUSTER
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set cluster ""
set best 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_buf0$} [$inst getName] -> name]} {
        set gap [distance [centre $inst] $middle]
        if {$cluster eq "" || $gap < $best} {
            set cluster $name
            set best $gap
        }
    }
}
if {$cluster eq ""} {
    error "metal trial: no spare cluster"
}
set buffer [$block findInst ${cluster}_buf0]
set flop [$block findInst ${cluster}_ff0]
set here [centre $buffer]

# NEAREST DATA NET AND REGISTER
# The buffer goes into the nearest net that a logic cell drives to a few loads, and the flop samples that net
# with the reset of the nearest functional register.
set target NULL
set target_load NULL
set best 0
set reset_net NULL
set best_register 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name] || [string match *u_metal_revision* $name] || [$master isBlock] ||
        [$master getType] ne "CORE"} {
        continue
    }
    set gap [distance [centre $inst] $here]
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$reset_pin getNet] ne "NULL" &&
        ($reset_net eq "NULL" || $gap < $best_register)} {
        set reset_net [$reset_pin getNet]
        set best_register $gap
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] > 4 ||
            [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] ||
            [string match *tie* [[[$driver getInst] getMaster] getName]] ||
            [string match *_clk* [$net getName]] || [string match *clk* [[$driver getInst] getName]]} {
            continue
        }
        if {$target eq "NULL" || $gap < $best} {
            set target $net
            set target_load $iterm
            set best $gap
        }
    }
}
if {$target eq "NULL" || $reset_net eq "NULL"} {
    error "metal trial: no data net or register near $cluster"
}

# SPARE BUFFER
set buffer_out [odb::dbNet_create $block ${cluster}_trial_buffered]
move_pin $target_load $buffer_out
move_pin [$buffer findITerm A] $target
release $buffer
[$buffer findITerm X] connect $buffer_out
puts $report "spare buffer: [$buffer getName] now drives [[$target_load getInst] getName]/[[$target_load getMTerm] getName], taken from net [$target getName] ([format %.1f [expr {$best / double($dbu)}]] um away)"

# SPARE FLOP
move_pin [$flop findITerm D] $target
move_pin [$flop findITerm RESET_B] $reset_net
puts $report "spare flop: [$flop getName] samples net [$target getName] with reset net [$reset_net getName]; Q stays open"

# ROUTING
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_DRC) -verbose 1
close $report

foreach object $released {
    $object setDoNotTouch 1
}
write_db $::env(TRIAL_DB_OUT)
write_def $::env(TRIAL_DEF_OUT)
