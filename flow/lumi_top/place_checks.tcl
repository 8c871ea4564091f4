source $::env(LUMI_ROOT)/flow/common/checks.tcl

# UNCONSTRAINED ENDPOINTS
# The scan-out channels adc_ch02 and adc_ch03 are the only inout pins. Their pads drive only in test mode, which the
# flow's constraints hold low, so no path reaches them as outputs and the timer lists them as unconstrained
# endpoints. They are left out here by name and counted, and any other line stops the stage as in the partition's
# check.
proc inout_pins {} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] eq "INOUT"} {
            lappend names [$port getName]
        }
    }
    return $names
}

proc check_top_timing_setup {} {
    set exempt [inout_pins]
    set text [with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks}]
    set kept {}
    set left_out 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line in $exempt} {
            incr left_out
            continue
        }
        lappend kept $line
    }
    # A heading whose every pin was left out is dropped with them.
    set faults {}
    foreach line $kept {
        if {[string match "Warning: There*" $line]} {
            set heading $line
            continue
        }
        if {[info exists heading]} {
            lappend faults $heading
            unset heading
        }
        lappend faults $line
    }
    puts "timing setup: $left_out inout pins not judged"
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "timing setup: [llength $faults] lines of faults"
    }
    puts "timing setup: clean"
}

check_top_timing_setup
check_macros
check_supplies 0

# PLACED TIMING
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
