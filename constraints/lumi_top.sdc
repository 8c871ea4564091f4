# The mode comes from sign-off (SIGNOFF_MODE) or the flow (LUMI_MODE); the flow times func with scan_en free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LUMI_MODE)]} {
    set mode $::env(LUMI_MODE)
}
if {$mode ni {func shift}} {
    error "lumi_top.sdc: unknown mode $mode"
}

# CLK_CORE AND CLK_AXI
if {$mode eq "func"} {
    set core_period 9.98
    create_clock -name clk_core -period $core_period [get_ports clk_core]

    # The gate passes one clk_core pulse in two, so clk_axi rises at every other clk_core edge. The latch gate has
    # timing arcs from CLK alone, so the clock's latency is traced through the gate, never through the axi_phase
    # register, and no combinational clock is needed on its output.
    create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins u_axi_clock_gate.u_cell/GCLK]
} else {
    # The tester drives every clock pin at 40 ns in phase, one clock per pin. scan_en holds the bus gate open, so
    # clk_axi is clk_core itself.
    set core_period 40.0
    create_clock -name clk_core -period $core_period [get_ports clk_core]
}

# CLK_ADC
if {$mode eq "func"} {
    create_clock -name clk_adc -period 24.95 [get_ports adc_clk]
} else {
    create_clock -name clk_adc -period $core_period [get_ports adc_clk]
}

# CLK_SPI
if {$mode eq "func"} {
    create_clock -name clk_spi -period 100.0 [get_ports spi_sck]
} else {
    create_clock -name clk_spi -period $core_period [get_ports spi_sck]
}

# UNCERTAINTY AND OCV
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Liberty allows a fanout of 8, on clock nets too.
set_max_fanout 8 [current_design]

# TEST INPUTS
if {$mode eq "shift"} {
    # Shift mode holds scan_en and test_mode high, as the tester does.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode holds test_mode low, as the board does outside test. This also turns the scan-out pads into
    # inputs.
    set_case_analysis 0 [get_ports test_mode]
    if {[info exists ::env(SIGNOFF_MODE)]} {
        # Functional mode holds scan_en low, as the board does outside test. The flow leaves it free so that the
        # shift paths get hold repair.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# PORT ELECTRICALS
# Every pin is a pad. The board drives each input like a drive-8 buffer and loads spi_miso and irq with 5 pF. The
# scan-out channels adc_ch02 and adc_ch03 carry 1 pF of trace to the ADC, and in shift mode the chip drives them
# into the tester's 5 pF. The tester then only receives on them, so they get no outside driver in shift mode: their
# edge at the pad is 4.2 ns, rise and fall (Glauconite-LUMI specification, section Test), slower than the drive-8
# model's 4.14 ns into that load at the slow corner, which it replaces.
set scan_out_pins [get_ports {adc_ch02[*] adc_ch03[*]}]
set_load 5.0 [get_ports {spi_miso irq}]
if {$mode eq "shift"} {
    # The scan-out channels are the chip's only inout ports, so the input-only ports are all the others.
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports -filter {direction == input}]
    set_input_transition 4.2 $scan_out_pins
    set_load 5.0 $scan_out_pins
} else {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
    set_load 1.0 $scan_out_pins
}

# ADC LINK
# Data change 1.0 to 5.0 ns after each adc_clk edge at the pins and are captured at the next edge. The scan-out
# channels are inout, so they get an output delay too, though their pads drive only in test mode.
set adc_pins [get_ports {adc_ch*[*] adc_orbit}]
if {$mode eq "func"} {
    set_input_delay -clock clk_adc -max 5.0 $adc_pins
    set_input_delay -clock clk_adc -min 1.0 $adc_pins
    set_input_delay -clock clk_adc -clock_fall -max 5.0 -add_delay $adc_pins
    set_input_delay -clock clk_adc -clock_fall -min 1.0 -add_delay $adc_pins
    set_output_delay -clock clk_adc -max 0.0 $scan_out_pins
    set_output_delay -clock clk_adc -min 0.0 $scan_out_pins
    set_output_delay -clock clk_adc -clock_fall -max 0.0 -add_delay $scan_out_pins
    set_output_delay -clock clk_adc -clock_fall -min 0.0 -add_delay $scan_out_pins
}

# SPI
# The host launches spi_mosi and spi_cs_n at a falling SCK edge and samples spi_miso at a rising one.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
if {$mode eq "func"} {
    set_input_delay -clock clk_spi -clock_fall -max 40.0 $spi_inputs
    set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs
    set_output_delay -clock clk_spi -max 35.0 [get_ports spi_miso]
    set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
}

# SHIFT MODE PINS
# The tester strobes the scan outputs on clk_core with 40% of the shift period before the edge. spi_miso changes
# at a falling SCK edge, so it is strobed with a quarter of the period, half of its 20 ns.
# The budgets count from the clock edge at the pins. Scan inputs reach falling-edge flops first, which leaves them
# half a period, so the tester drives every input with a quarter of the period.
if {$mode eq "shift"} {
    set tester_inputs [get_ports {adc_ch*[*] adc_orbit spi_cs_n spi_mosi}]
    set_input_delay -clock clk_core -max [expr {0.25 * $core_period}] $tester_inputs
    set_input_delay -clock clk_core -min 0.0 $tester_inputs
    set_output_delay -clock clk_core -max [expr {0.4 * $core_period}] $scan_out_pins
    set_output_delay -clock clk_core -min 0.0 $scan_out_pins
    set_output_delay -clock clk_core -max [expr {0.25 * $core_period}] [get_ports spi_miso]
    set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]

    # spi_cs_n reaches the bus clock through a two-stage synchronizer in shift mode too, and the tester holds it
    # high while shifting, so it keeps a bound of one shift period without a hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports spi_cs_n]
    set_false_path -hold -from [get_ports spi_cs_n]
}

# TEST PINS
# scan_en and test_mode are static in both modes. Their delay counts from clk_core only to give the ports a
# reference.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -max 0.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
if {$mode eq "func" && ![info exists ::env(SIGNOFF_MODE)]} {
    # In the flow scan_en is free, and it also reaches the clk_adc clock gates. It switches only at the tester's
    # pace, so it is bounded to one shift period from the pin with no hold check.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# RESET
# rst_n asserts every domain at once and is released through each domain's synchronizer, or straight to the flops
# in test mode. Its delay counts from clk_core only to give the port a reference.
set_input_delay -clock clk_core -max 0.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]

# rst_n is asynchronous to every clock, so it has no hold check and is bounded to one core cycle across the die.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# INTERRUPT
set_output_delay -clock clk_core -max 0.0 [get_ports irq]
set_output_delay -clock clk_core -min 0.0 [get_ports irq]

# The host samples the irq level asynchronously, so it has no hold check and is bounded to two core cycles.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CROSSINGS
if {$mode eq "func"} {
    # clk_adc and clk_core are asynchronous. The FIFO's Gray pointers and the link reset cross through two-stage
    # synchronizers, and a slot is read at least two core cycles after its pointer has crossed. One core cycle
    # keeps every bit of a Gray count within one step of the next, and the slot data ahead of its pointer.
    set_max_delay 9.98 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
    set_max_delay 9.98 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

    # SCK and clk_axi are asynchronous. Requests and responses cross by toggles through two-stage synchronizers,
    # with their data held from before the toggle until the next request. One clk_axi cycle keeps the data ahead of
    # its toggle.
    set_max_delay 19.96 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_axi]
    set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_axi]
    set_max_delay 19.96 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_spi]
    set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_spi]

    # The end of a frame reaches clk_axi through the spi_cs_n synchronizer. The pin settles 40 ns after its SCK
    # edge, and the synchronizer needs it within one clk_axi cycle after that.
    set_max_delay 59.96 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_axi]
}

# SHIFT MODE DATA INPUTS
if {$mode eq "shift"} {
    # scan_en selects the scan input of every scan flop, so no flop captures its D input while shifting. Paths into
    # D between different clock pins, which are asynchronous crossings in functional mode, are bounded to one shift
    # period without a hold check. Chain hops reach SCD and stay fully timed.
    # The clocks launching into each clock's registers are those that functional mode treats as asynchronous.
    foreach {capture launch} {clk_adc clk_core clk_core {clk_adc clk_spi} clk_spi clk_core} {
        set data_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $data_pins
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}

# SCAN PATHS IN FUNCTIONAL MODE
if {$mode eq "func"} {
    # The chains join registers of different clock pins, which shift mode clocks in phase and functional mode never
    # together. The scan inputs of the flops capture nothing in functional mode, and shift mode times those hops
    # through their falling-edge hop flops, so here they are bounded to one shift period without a hold check.
    # The chains start at the ADC pins, timed on clk_adc, and hop from adc_clk flops to clk_core ones and from
    # spi_sck flops to clk_axi ones. Hops within one clock pin's tree stay fully timed and get hold repair in the
    # flow, where scan_en is free. Synthesis has no scan flops yet.
    if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]]} {
        foreach {capture launch} {clk_core clk_adc clk_spi clk_adc clk_axi clk_spi} {
            set scan_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == SCD"]
            set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to $scan_pins
            set_false_path -hold -from [get_clocks $launch] -to $scan_pins
        }
    }
}
