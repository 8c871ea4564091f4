# HOLD AT THE FAST CORNER WITH THE KIT'S LIBERTY
# Times the routed top in one mode at the fast corner with the kit's own cell Liberty, the Liberty that the flat
# timing and the partition's views read, and with the capacitance 12% under the nominal extraction, as the
# partition's fast view and sign-off take it. Every endpoint whose hold slack is under HOLD_TARGET is written to
# HOLD_OUTPUT as: instance, pin (empty for a port), slack. The script ends with status 1 when it lists any
# endpoint, 0 when it lists none, and 2 on any error, so that a check that could not run is never read as a clean
# one.
if {![info exists hold_inside]} {
    set hold_inside 1
    set ::hold_status 2
    if {[catch {source [info script]} message]} {
        puts "hold kit check: CAN'T RUN, $message"
        exit 2
    }
    exit $::hold_status
}

foreach name {HOLD_LEFS HOLD_DEF HOLD_LIBS HOLD_SDC HOLD_MODE HOLD_RC_RULES HOLD_CAP_FACTOR HOLD_TARGET HOLD_OUTPUT
        HOLD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list {*}$::env(HOLD_LEFS) {*}$::env(HOLD_LIBS) $::env(HOLD_DEF) $::env(HOLD_SDC) \
        $::env(HOLD_RC_RULES)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}

# The routed top comes as a DEF, as the partition's views take theirs, since the extraction is scaled in a session
# that reads LEF and DEF.
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)

# The constraints take the mode from SIGNOFF_MODE, as in sign-off's own sessions.
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The extraction rules hold the nominal corner alone, so the fast corner's capacitance is scaled after it.
set factor $::env(HOLD_CAP_FACTOR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HOLD_RC_RULES)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(HOLD_SPEF)
read_spef $::env(HOLD_SPEF)

set target $::env(HOLD_TARGET)
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
set output [open $::env(HOLD_OUTPUT) w]
set count 0
set worst {}
foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        puts $output [list [get_full_name $pin] {} $slack]
    } else {
        puts $output [list [get_full_name $cell] [get_property $pin lib_pin_name] $slack]
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
close $output
if {$count == 0} {
    puts [format "hold kit check: mode %s, no endpoint under %.3f ns" $::env(HOLD_MODE) $target]
    set ::hold_status 0
} else {
    puts [format "hold kit check: mode %s, %d endpoints under %.3f ns, worst %.3f ns" $::env(HOLD_MODE) $count \
        $target $worst]
    set ::hold_status 1
}
