# PORT SPANS
# Ports are grouped on the inner S and E edges next to the SE corner. The spans run from the corner, in um of the
# die: the E edge up to east_end and the S edge from south_start.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pin_step 2.0
set east_ports [get_ports {rst_n axi_phase s_axi_*}]
set east_end [expr {8 + $pin_step * [llength $east_ports]}]
set south_ports [get_ports {smp_* sum_* scan_* test_mode}]
set south_start [expr {$width - 8 - $pin_step * [llength $south_ports]}]
