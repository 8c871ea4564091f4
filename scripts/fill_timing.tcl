# PARTITION FILL TIMING BOUND
# The extraction reads wires alone, so no timing of the partition sees its Metal5 fill. This session extracts the
# partition once as it is and, with FILL_GROUNDED=1, once with every fill square joined to a grounded special net.
# Floating squares add less capacitance to a wire than grounded ones, so the second extraction bounds what the fill
# can do to the partition's paths. Prints FILL lines for the comparison in scripts/fill_timing.sh.

# The tool ends a script that stops on an error with status 1, so the script runs itself inside a catch that turns
# any error into status 2: a session that can't run is never read as a slack.
if {![info exists fill_inside]} {
    set fill_inside 1
    if {[catch {source [info script]} message]} {
        puts "FILL: CAN'T RUN, $message"
        exit 2
    }
    exit 0
}

foreach name {FILL_LEFS FILL_DEF FILL_LIBS FILL_RULES FILL_CAP_FACTOR FILL_SDC FILL_GROUNDED FILL_SPEF FILL_CHECK \
        FILL_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list {*}$::env(FILL_LEFS) $::env(FILL_DEF) {*}$::env(FILL_LIBS) $::env(FILL_RULES) $::env(FILL_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}
set check $::env(FILL_CHECK)
if {$check ni {max min}} {
    error "FILL_CHECK is $check, not max or min"
}

# DESIGN
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "no fill in $::env(FILL_DEF)"
}

# GROUNDED FILL
if {$::env(FILL_GROUNDED)} {
    set net [odb::dbNet_create $block FILL_BOUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set squares 0
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr squares
    }
    puts "FILL $::env(FILL_LABEL) grounded squares $squares"
}

# PARASITICS
# The rules hold the nominal corner; the corner's capacitance factor scales it as the partition's views do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
set factor $::env(FILL_CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(FILL_SPEF)
read_spef $::env(FILL_SPEF)

# Total capacitance of every net in the SPEF, in its own unit, to show that the grounded fill was seen.
set handle [open $::env(FILL_SPEF) r]
set total 0.0
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set total [expr {$total + [lindex $line 2]}]
    }
}
close $handle

# TIMING
# Functional mode as sign-off reads it, with the clock propagated through the routed tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set slack [worst_slack -$check]
set tns [total_negative_slack -$check]
puts [format "FILL %s %s slack %.4f tns %.4f net_cap %.1f" $::env(FILL_LABEL) $check $slack $tns $total]
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
