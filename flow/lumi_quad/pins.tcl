# Every port sits on the inner S and E edges, close to the SE corner where the top's centre logic is.
source $::env(LUMI_ROOT)/flow/lumi_quad/port_edges.tcl

# CLOCK
# clk_core enters right at the corner, where the top's trunk branches to the partitions.
set_io_pin_constraint -pin_names [get_ports clk_core] -region right:2-6

# BUS, RESET AND PHASE ON THE E EDGE
set_io_pin_constraint -pin_names $east_ports -region right:8-$east_end

# SAMPLES, SUMMARY AND SCAN ON THE S EDGE
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-[expr {$width - 8}]
