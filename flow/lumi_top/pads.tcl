set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# Seal ring and bond pads lie between the die edge and the rows.
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Names a signal pad by the pin it serves, and a supply pad by its own name.
proc pad_instance {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pads: no pin or pad named $name"
        }
        return $inst
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "pads: no pad on pin $name"
}

# Places a side's pads in order at one pitch, centred on the side, so that the signal pads sit at the mouth of
# their arm and an I/O filler stands between every two pads.
proc place_side {row names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$row in {IO_WEST IO_EAST}} {
        set middle [expr {double([$die yMax] + [$die yMin]) / 2.0 / $dbu}]
    } else {
        set middle [expr {double([$die xMax] + [$die xMin]) / 2.0 / $dbu}]
    }
    set pitch $::env(TOP_PAD_PITCH)
    set pad_width [expr {double([[[pad_instance [lindex $names 0]] getMaster] getWidth]) / $dbu}]
    set start [expr {$middle - ([llength $names] * $pitch - ($pitch - $pad_width)) / 2.0}]
    set index 0
    foreach name $names {
        set inst [pad_instance $name]
        place_pad -row $row -location [expr {$start + $index * $pitch}] [$inst getName]
        incr index
    }
}

# NORTH, LEFT TO RIGHT
# The core clock sits in the middle of the north arm with a core supply pad on either side.
place_side IO_NORTH {
    u_pad_north_iovdd0 u_pad_north_vdd0 spi_miso spi_mosi spi_cs_n spi_sck u_pad_north_vss0 clk_core
    u_pad_north_vdd1 rst_n irq u_pad_north_vss1 scan_en test_mode u_pad_north_iovss0 u_pad_north_iovdd1
    u_pad_north_iovss1
}

# SOUTH, LEFT TO RIGHT
# adc_clk sits in the middle of the south arm between I/O supply pads, which keep the data pads off it.
place_side IO_SOUTH {
    u_pad_south_iovdd0 adc_ch05[2] adc_ch05[3] adc_ch06[0] adc_ch06[1] u_pad_south_vdd0 adc_ch06[2]
    adc_ch06[3] adc_ch07[0] adc_ch07[1] u_pad_south_vss0 adc_ch07[2] adc_ch07[3] adc_orbit
    u_pad_south_iovss0 adc_clk u_pad_south_iovdd1 adc_ch08[0] adc_ch08[1] adc_ch08[2] u_pad_south_vdd1
    adc_ch08[3] adc_ch09[0] adc_ch09[1] adc_ch09[2] u_pad_south_vss1 adc_ch09[3] adc_ch10[0] adc_ch10[1]
    u_pad_south_iovss1
}

# WEST, BOTTOM TO TOP
# The data pins run on round the die: adc_ch05[1] at the south-west corner, adc_ch10[2] at the south-east.
place_side IO_WEST {
    u_pad_west_iovss1 adc_ch05[1] adc_ch05[0] u_pad_west_vss1 adc_ch04[3] adc_ch04[2] adc_ch04[1]
    adc_ch04[0] u_pad_west_vdd1 adc_ch03[3] adc_ch03[2] adc_ch03[1] adc_ch03[0] u_pad_west_iovdd1
    adc_ch02[3] u_pad_west_iovss0 adc_ch02[2] adc_ch02[1] adc_ch02[0] u_pad_west_vss0 adc_ch01[3]
    adc_ch01[2] adc_ch01[1] adc_ch01[0] u_pad_west_vdd0 adc_ch00[3] adc_ch00[2] adc_ch00[1] adc_ch00[0]
    u_pad_west_iovdd0
}

# EAST, BOTTOM TO TOP
place_side IO_EAST {
    u_pad_east_iovdd0 adc_ch10[2] adc_ch10[3] adc_ch11[0] adc_ch11[1] u_pad_east_vdd0 adc_ch11[2]
    adc_ch11[3] adc_ch12[0] adc_ch12[1] u_pad_east_vss0 adc_ch12[2] adc_ch12[3] adc_ch13[0]
    u_pad_east_iovss0 adc_ch13[1] u_pad_east_iovdd1 adc_ch13[2] adc_ch13[3] adc_ch14[0] adc_ch14[1]
    u_pad_east_vdd1 adc_ch14[2] adc_ch14[3] adc_ch15[0] adc_ch15[1] u_pad_east_vss1 adc_ch15[2]
    adc_ch15[3] u_pad_east_iovss1
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] \
    [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# PAD RING CHECK
# Every pad cell is placed, fixed and clear of the core, and each has its own bond pad.
set core [$block getCoreArea]
set pads 0
set bonds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(IO_BONDPAD_NAME)} {
        incr bonds
        continue
    }
    if {![string match sg13g2_IOPad* [$master getName]]} continue
    incr pads
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "pads: [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[[[$inst getBBox] getBox] overlaps $core]} {
        error "pads: [$inst getName] overlaps the core"
    }
}
if {!$pads || $bonds != $pads} {
    error "pads: $pads pad cells and $bonds bond pads"
}
puts "pads: $pads pads placed with their bond pads"
