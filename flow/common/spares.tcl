# SPARE CLUSTER
# Each cluster is two rows of cells, in this order along the rows. The tie cells are shared: every data input of
# the cluster takes one of them, at most SPARE_TIE_FANOUT inputs to a tie.
set ::spare_rows {
    {ff0 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1 inv0 sg13g2_inv_2 mux0 sg13g2_mux2_1
     aoi0 sg13g2_a21oi_1 clkinv0 sg13g2_inv_4 diode0 sg13g2_antennanp tie0 sg13g2_tielo tie1 sg13g2_tielo
     tie2 sg13g2_tielo}
    {ff1 sg13g2_sdfrbpq_1 nand1 sg13g2_nand2_1 nor1 sg13g2_nor2_1 inv1 sg13g2_inv_2 buf0 sg13g2_buf_2
     xor0 sg13g2_xor2_1 xnor0 sg13g2_xnor2_1 oai0 sg13g2_o21ai_1 diode1 sg13g2_antennanp tie3 sg13g2_tielo
     tie4 sg13g2_tielo}
}
set ::spare_tied_pins {
    sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
    sg13g2_nand2_1 {A B}
    sg13g2_nor2_1 {A B}
    sg13g2_inv_2 {A}
    sg13g2_inv_4 {A}
    sg13g2_buf_2 {A}
    sg13g2_mux2_1 {A0 A1 S}
    sg13g2_xor2_1 {A B}
    sg13g2_xnor2_1 {A B}
    sg13g2_a21oi_1 {A1 A2 B1}
    sg13g2_o21ai_1 {A1 A2 B1}
}
set ::spare_tie_fanout 7

# Row of the block whose lower edge is at Y and which holds X. A height can have several rows side by side.
proc spare_row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    return NULL
}

# Creates cluster NAME with its lower left corner at or right of (X, Y) in DBU, on the row whose lower edge is at
# or just below Y and the row above it. Flops are clocked from CLOCK_NET. Returns the cluster's instances.
proc spare_cluster {name x y clock_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set first_row NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
            set first_row $row
        }
    }
    if {$first_row eq "NULL"} {
        error "spares: no row under $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    set site_width [[$first_row getSite] getWidth]
    set row_origin [lindex [$first_row getOrigin] 0]
    set row_x [expr {$row_origin + (($x - $row_origin + $site_width - 1) / $site_width) * $site_width}]
    set row_y [[$first_row getBBox] yMin]

    set instances {}
    set ties {}
    set tied {}
    foreach cells $::spare_rows {
        set row [spare_row_at $block $row_x $row_y]
        if {$row eq "NULL"} {
            error "spares: cluster $name has no row at [expr {$row_y / 1000.0}] um"
        }
        set cell_x $row_x
        foreach {role master_name} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${name}_$role]
            if {$inst eq "NULL"} {
                error "spares: $name\_$role exists already"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $row_y
            set row_box [$row getBBox]
            if {$cell_x + [$master getWidth] > [$row_box xMax]} {
                error "spares: cluster $name runs past the end of its row"
            }
            lappend instances $inst
            if {$master_name eq "sg13g2_tielo"} {
                lappend ties $inst
            } elseif {[dict exists $::spare_tied_pins $master_name]} {
                foreach pin [dict get $::spare_tied_pins $master_name] {
                    lappend tied [$inst findITerm $pin]
                }
            }
            set cell_x [expr {$cell_x + [$master getWidth]}]
        }
        set row_y [expr {$row_y + [[$row getSite] getHeight]}]
    }

    # OVERLAPS
    foreach inst $instances {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {[string match ${name}_* [$other getName]] || ![$other isPlaced]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
                [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                error "spares: [$inst getName] overlaps [$other getName]"
            }
        }
    }

    # TIE-OFFS
    if {[llength $tied] > [llength $ties] * $::spare_tie_fanout} {
        error "spares: cluster $name ties [llength $tied] inputs to [llength $ties] tie cells"
    }
    set per_tie [expr {([llength $tied] + [llength $ties] - 1) / [llength $ties]}]
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${name}_low$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }

    # CLOCK
    foreach inst $instances {
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            [$inst findITerm CLK] connect $clock_net
        }
    }

    # HOLD IN PLACE
    # The flops stay free of dont_touch, since the tree builder stops on a dont_touch sink. Their place is
    # fixed like every other spare's.
    foreach inst $instances {
        $inst setPlacementStatus LOCKED
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }
    return $instances
}
