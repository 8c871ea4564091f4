set "::so::activity(axi_phase)" {1.00175e+08 0.499873}
set "::so::activity(clk_core)" {2.00401e+08 0.499994}
set "::so::activity(rst_n)" {4415.33 0.999747}
set "::so::activity(smp_valid)" {6.1245e+07}
set "::so::activity(sum_valid)" {6.1245e+07 0.305613}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
