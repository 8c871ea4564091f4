`verilator_config

// The kit's pad models declare every pad pin inout, so each input pad reads as a driver of its input port. The
// RTL waives this with comments, which a netlist of the top does not keep.
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'clk_core'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'rst_n'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'spi_sck'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'spi_cs_n'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'spi_mosi'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'scan_en'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'test_mode'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'adc_clk'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'adc_orbit'"
lint_off -rule ASSIGNIN -file "*" -match "*variable: 'adc_ch*'"
