# WIDE CHANNEL
# u_quad0 moves 20 um west, away from the north bank pair.
if {$::env(CASE) eq "channel"} {
    set handle [open $::env(CASE_INPUT) r]
    set text [read $handle]
    close $handle
    if {![regexp {\n(\s*- u_quad0 lumi_quad[^(]*\( )(-?\d+)} $text -> head x]} {
        error "bad_cases: no u_quad0 in $::env(CASE_INPUT)"
    }
    set text [string map [list "$head$x" "$head[expr {$x - 20000}]"] $text]
    set handle [open $::env(CASE_OUTPUT) w]
    puts -nonewline $handle $text
    close $handle
    return
}

# CLOSE TOPMETAL2 LINES
# A 10 um VDD line runs 3 um beside a VSS strap for 100 um.
if {$::env(CASE) eq "tm2"} {
    read_db $::env(CASE_INPUT)
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set strap {}
    foreach swire [[$block findNet VSS] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDX] > 200000} {
                set strap $sbox
                break
            }
        }
        if {$strap ne ""} break
    }
    if {$strap eq ""} {
        error "bad_cases: no TopMetal2 strap of VSS in $::env(CASE_INPUT)"
    }
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set x [$strap xMin]
    set y [expr {[$strap yMax] + 3000}]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + 100000}] [expr {$y + 10000}] STRIPE
    source $::env(LUMI_ROOT)/flow/lumi_top/tm2_spacing.tcl
    check_topmetal2_spacing
    return
}

# LATE PARTITION CLOCK
# Two drive-4 clock buffers go ahead of u_quad1's clock pin, about 0.25 ns at the slow corner.
if {$::env(CASE) eq "late_partition_clock"} {
    foreach lib $::env(CASE_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CASE_INPUT)
    foreach count {1 2} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_quad1/clk_core] -buffer_name late_clock \
            -net_name late_clock
    }
    write_db $::env(CASE_OUTPUT)
    exit
}

# SPARE FLOP OFF THE LEAVES
# spare_00_ff0 takes its clock from the centre tap of the trunk, above the tree that the builder made there.
if {$::env(CASE) eq "spare_off_leaf"} {
    read_db $::env(CASE_INPUT)
    set block [ord::get_db_block]
    set flop [$block findInst spare_00_ff0]
    set net [$block findNet clknet_trunk_tap_centre]
    if {$flop eq "NULL" || $net eq "NULL"} {
        error "bad_cases: no spare_00_ff0 or centre tap in $::env(CASE_INPUT)"
    }
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $net
    write_db $::env(CASE_OUTPUT)
    exit
}

error "bad_cases: unknown case $::env(CASE)"
