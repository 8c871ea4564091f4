# sta ends a script that stops on an error with status 1, which here means a pad outside its tables, so the script
# runs itself inside a catch that turns any other error into status 2.
if {![info exists pads_inside]} {
    set pads_inside 1
    if {[catch {source [info script]} message]} {
        puts "PADS: CAN'T RUN, $message"
        exit 2
    }
    exit 0
}

foreach name {PADS_CORNER PADS_LIBS PADS_NETLIST PADS_SPEF PADS_SDC PADS_PATTERN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(PADS_CORNER)
foreach path [list {*}$::env(PADS_LIBS) $::env(PADS_NETLIST) $::env(PADS_SPEF) $::env(PADS_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing file $path"
    }
}

# DESIGN
foreach lib $::env(PADS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PADS_NETLIST)
link_design lumi_top
read_spef $::env(PADS_SPEF)
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(PADS_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# TABLE RANGE
# The output arc of each scan-out pad, from c2p to pad, is read at the pad's load and at the slew into c2p. Both
# must lie inside the index ranges of the arc's delay and transition tables, where the figures are the kit's
# own characterisation and not an extrapolation.
proc table_range {cell_name values_name} {
    set cell [get_lib_cells */$cell_name]
    if {$cell eq ""} {
        error "no Liberty cell $cell_name"
    }
    foreach lib $::env(PADS_LIBS) {
        set handle [open $lib r]
        set text [read $handle]
        close $handle
        set start [string first "cell (\"$cell_name\")" $text]
        if {$start < 0} {
            set start [string first "cell ($cell_name)" $text]
        }
        if {$start < 0} continue
        set pin_start [string first "pin (pad)" $text $start]
        set arc_start [string first {related_pin : "c2p";} $text $pin_start]
        if {$pin_start < 0 || $arc_start < 0} {
            error "no arc c2p to pad in $cell_name"
        }
        set arc [string range $text $arc_start [expr {$arc_start + 4000}]]
        if {![regexp {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);} $arc -> slews loads]} {
            error "unparsed table of $cell_name"
        }
        upvar 1 $values_name values
        set slews [split [string map {" " ""} $slews] ,]
        set loads [split [string map {" " ""} $loads] ,]
        set values [list [lindex $slews 0] [lindex $slews end] [lindex $loads 0] [lindex $loads end]]
        return
    }
    error "no Liberty text for $cell_name"
}

set pads [get_cells $::env(PADS_PATTERN)]
if {[llength $pads] == 0} {
    error "no pad matches $::env(PADS_PATTERN)"
}
# Each pad master's Liberty text is read once.
set ranges [dict create]
foreach pad $pads {
    set cell_name [get_property $pad ref_name]
    if {![dict exists $ranges $cell_name]} {
        table_range $cell_name range
        dict set ranges $cell_name $range
    }
}
set outside 0
foreach pad $pads {
    set name [get_full_name $pad]
    lassign [dict get $ranges [get_property $pad ref_name]] slew_low slew_high load_low load_high
    sta::redirect_string_begin
    set code [catch {report_dcalc -from [get_pins $name/c2p] -to [get_pins $name/pad] -max -digits 4} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    set input_slews [regexp -all -inline -line {^------- input_net_transition = ([0-9.]+)$} $text]
    set loads [regexp -all -inline -line {^\|\s+total_output_net_capacitance = ([0-9.]+)$} $text]
    set delays [regexp -all -inline -line {^Delay = ([0-9.]+)$} $text]
    set slews [regexp -all -inline -line {^Slew = ([0-9.]+)$} $text]
    if {[llength $delays] != 4 || [llength $slews] != 4 || [llength $input_slews] != 8 || [llength $loads] != 8} {
        error "unparsed delay calculation of $name"
    }
    set input_slew [tcl::mathfunc::max {*}[lmap {line value} $input_slews {set value}]]
    set load [tcl::mathfunc::max {*}[lmap {line value} $loads {set value}]]
    set delay [tcl::mathfunc::max {*}[lmap {line value} $delays {set value}]]
    set output_slew [tcl::mathfunc::max {*}[lmap {line value} $slews {set value}]]
    set verdict inside
    if {$load < $load_low || $load > $load_high || $input_slew < $slew_low || $input_slew > $slew_high} {
        set verdict OUTSIDE
        incr outside
    }
    puts [format "PADS %s %s: load %.3f pF (table %s to %s), slew in %.3f ns (table %s to %s), delay %.3f ns, slew out %.3f ns, %s" \
        $corner $name $load $load_low $load_high $input_slew $slew_low $slew_high $delay $output_slew $verdict]
}
if {$outside > 0} {
    puts "PADS $corner: FAIL, $outside pads outside their tables"
    exit 1
}
puts "PADS $corner: [llength $pads] pads inside their tables"
