foreach lef $::env(CASE_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cluster ""
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_ff0$} [$inst getName] -> name] && ($cluster eq "" || $name < $cluster)} {
        set cluster $name
    }
}
if {$cluster eq ""} {
    error "spares bad case: no spare cluster in $::env(CASE_INPUT)"
}

switch $::env(CASE) {
    removed {
        set inst [$block findInst ${cluster}_nand1]
        odb::dbInst_destroy $inst
        puts "spares bad case: ${cluster}_nand1 removed"
    }
    output {
        # The first inverter outside the spares takes its input from the spare NAND gate.
        set load NULL
        foreach inst [$block getInsts] {
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                set load [$inst findITerm A]
                break
            }
        }
        set net [odb::dbNet_create $block spare_case_output]
        $load disconnect
        $load connect $net
        [[$block findInst ${cluster}_nand0] findITerm Y] connect $net
        puts "spares bad case: ${cluster}_nand0/Y drives [[$load getInst] getName]/A"
    }
    moved {
        # Half the core's width across, towards the core's middle
        set inst [$block findInst ${cluster}_xor0]
        set core [$block getCoreArea]
        lassign [$inst getLocation] x y
        set step [expr {[$core dx] / 2}]
        set x [expr {$x - [$core xMin] > [$core dx] / 2 ? $x - $step : $x + $step}]
        set site [[lindex [$block getRows] 0] getSite]
        set x [expr {$x - $x % [$site getWidth]}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        puts "spares bad case: ${cluster}_xor0 moved by [expr {double($step) / $dbu}] um"
    }
    far {
        # The first logic cell outside the spares moves to the core's NW corner, over the upper SRAM and far from
        # every cluster.
        set core [$block getCoreArea]
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]] &&
                [string match sg13g2_nand2_* [$master getName]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "spares bad case: no NAND gate outside the spares in $::env(CASE_INPUT)"
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [$core xMin] [expr {[$core yMax] - [$master getHeight]}]
        $inst setPlacementStatus $status
        puts "spares bad case: [$inst getName] moved to the core's NW corner"
    }
    default {
        error "spares bad case: unknown case $::env(CASE)"
    }
}

write_def $::env(CASE_DEF)
if {[info exists ::env(CASE_NETLIST)]} {
    write_verilog -remove_cells [get_lib_cells -quiet {sg13g2_fill_* sg13g2_decap_*}] $::env(CASE_NETLIST)
}
