# The timer ends a script that stops on an error with status 1, so the script runs itself inside a catch that turns
# any error into status 2.
if {![info exists paths_inside]} {
    set paths_inside 1
    if {[catch {source [info script]} message]} {
        puts "HOLD PATHS: CAN'T RUN, $message"
        exit 2
    }
    exit 0
}

foreach name {PATHS_LEFS PATHS_DEF PATHS_LIBS PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_BUFFERS PATHS_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [list {*}$::env(PATHS_LEFS) $::env(PATHS_DEF) {*}$::env(PATHS_LIBS) $::env(PATHS_SPEF) \
        $::env(PATHS_SDC) $::env(PATHS_BUFFERS)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}

# DESIGN
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
}
read_def $::env(PATHS_DEF)

# CONSTRAINTS
# The SDC takes its mode and corner as sign-off gives them, and sign-off propagates every real clock.
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
set ::env(SIGNOFF_CORNER) $::env(PATHS_CORNER)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(PATHS_SPEF)

# Spare cells, unread SRAM outputs and the pads' outside pins drive no wire, so the count is only recorded. A
# listed buffer must have its parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read report_parasitic_annotation: $annotation"
}
set bare_drivers [dict create]
foreach line [split $annotation \n] {
    dict set bare_drivers [string trim $line] 1
}

set handle [open $::env(PATHS_BUFFERS) r]
set buffers [split [string trim [read $handle]] \n]
close $handle
set listed [dict create]
foreach name $buffers {
    if {[get_cells -quiet $name] eq ""} {
        error "no instance $name"
    }
    dict set listed $name 1
    if {[dict exists $bare_drivers $name/X]} {
        error "$name/X has no parasitics"
    }
}

set table [open $::env(PATHS_TABLE) w]
puts $table [join {record mode corner buffer master slack_ns delay_ns endpoint buffers_on_path path_buffers} \t]
set_cmd_units -time ns
puts $table [join [list worst $::env(PATHS_MODE) $::env(PATHS_CORNER) - - [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]] \t]
puts $table [join [list unannotated $::env(PATHS_MODE) $::env(PATHS_CORNER) - - $unannotated] \t]

# WORST PATH THROUGH EACH BUFFER
# The report lists input pins too, so a buffer's delay is its output's arrival less its input's.
foreach name $buffers {
    set pin [get_pins $name/X]
    sta::redirect_string_begin
    report_checks -path_delay min -through $pin -fields {input_pins} -digits 5
    set text [sta::redirect_string_end]
    set master [get_property [get_cells $name] ref_name]
    if {[string match "*No paths found*" $text]} {
        puts $table [join [list buffer $::env(PATHS_MODE) $::env(PATHS_CORNER) $name $master unconstrained] \t]
        continue
    }
    if {![regexp {Endpoint: (\S+)} $text -> endpoint] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "cannot read the path through $name"
    }
    set arrivals [dict create]
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> arrival point]} {
            dict set arrivals $point $arrival
        }
    }
    set on_path {}
    set own_delay ""
    dict for {point arrival} $arrivals {
        if {![regexp {^(.*)/X$} $point -> cell] || ![dict exists $listed $cell]} {
            continue
        }
        if {![dict exists $arrivals $cell/A]} {
            error "path through $name has $point without $cell/A"
        }
        set delay [expr {$arrival - [dict get $arrivals $cell/A]}]
        lappend on_path "$cell:[format %.4f $delay]"
        if {$cell eq $name} {
            set own_delay $delay
        }
    }
    if {$own_delay eq ""} {
        error "the path through $name does not list $name/X"
    }
    puts $table [join [list buffer $::env(PATHS_MODE) $::env(PATHS_CORNER) $name $master $slack \
        [format %.4f $own_delay] $endpoint [llength $on_path] [join $on_path ,]] \t]
}
close $table
puts "HOLD PATHS: [llength $buffers] buffers, worst hold slack [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
