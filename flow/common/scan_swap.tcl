source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
# The caller sets scan_enable_source to port, for the net of the scan_en pin, or to pad, for the core side of the
# scan_en pad at the chip top.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en pin"
}
if {$::scan_enable_source eq "pad"} {
    set enable_net NULL
    foreach iterm [[$enable_port getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {[[$iterm getMTerm] getName] eq "pad" && $core_side ne "NULL"} {
            set enable_net [$core_side getNet]
        }
    }
    if {$enable_net eq "NULL"} {
        error "scan_swap: no pad drives scan_en into the core"
    }
} else {
    set enable_net [$enable_port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block scan_en]
        $enable_port connect $enable_net
    }
}

# SWAP
# The scan twin has two pins more, which dbInst swapMaster refuses, so each flop is made anew under its own name
# with its connections. Until the chains are stitched by location, each scan input reads the flop's own output,
# as a stitched chain reads its neighbour's. Reading the D net instead would put the scan input's longer setup on
# every functional path, so D is taken only for a flop with no Q net, and only where the caller sets
# scan_input_fallback to d. With none, such a flop keeps its scan input open.
set swapped [dict create]
set open_inputs 0
set spare_flops 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set twin [dict get $::scan_twins $plain]
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan_swap: no master $twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    if {$scan_inst eq "NULL"} {
        error "scan_swap: could not make $name a $twin"
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {[dict exists $connections Q]} {
        [$scan_inst findITerm SCD] connect [dict get $connections Q]
    } elseif {$::scan_input_fallback eq "d"} {
        if {[dict exists $connections D]} {
            [$scan_inst findITerm SCD] connect [dict get $connections D]
        } else {
            incr open_inputs
        }
    }
    dict incr swapped $twin
}

if {![dict size $swapped]} {
    error "scan_swap: no flip-flop found to swap"
}
if {$open_inputs} {
    error "scan_swap: $open_inputs scan flops have neither Q nor D connected, so their scan input stays open"
}
dict for {twin count} $swapped {
    puts [format "scan_swap: %6d %s" $count $twin]
}
puts "scan_swap: $spare_flops spare flops left out by name"
