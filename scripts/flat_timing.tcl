# sta ends a script that stops on an error with status 1, which here means a violation, so the script runs itself
# inside a catch that turns any error into status 2.
if {![info exists flat_inside]} {
    set flat_inside 1
    if {[catch {source [info script]} message]} {
        puts "FLAT: CAN'T RUN, $message"
        exit 2
    }
    exit 0
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_CHECK FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_PARASITICS
        FLAT_QUAD_NETLIST FLAT_QUAD_SPEF FLAT_QUADS FLAT_SDC FLAT_UNANNOTATED_LIMIT FLAT_PATHS FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "flat_timing: $name is not set"
        exit 2
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set session "$mode $corner $check"

proc fail_to_run {message} {
    puts "FLAT $::session: CAN'T RUN, $message"
    exit 2
}

if {$check ni {setup hold slew}} {
    fail_to_run "unknown check $check"
}
if {$::env(FLAT_TOP_PARASITICS) ni {estimated extracted}} {
    fail_to_run "unknown top parasitics $::env(FLAT_TOP_PARASITICS)"
}
set estimated [expr {$::env(FLAT_TOP_PARASITICS) eq "estimated"}]
foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_QUAD_NETLIST) \
        $::env(FLAT_QUAD_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail_to_run "missing file $path"
    }
}
set report [open $::env(FLAT_REPORT) w]

# Runs a script in the caller's frame and keeps what sta reports, so that a warning or an error is never lost.
proc capture {name script} {
    upvar 1 $name text
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$code == 1} {
        return -code error $message
    }
}

# NETLISTS
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_QUAD_NETLIST)
if {[catch {capture link_text { link_design lumi_top }} message]} {
    fail_to_run "the netlists do not link: $message"
}
puts -nonewline $link_text

# The pad ring's bond pads, fillers and corners have no Liberty and no timing, and stay black boxes.
foreach {line module} [regexp -all -inline -line {^Warning .* module (\S+) not found\..*$} $link_text] {
    if {![string match bondpad_* $module] && ![string match sg13g2_Filler* $module] && $module ne "sg13g2_Corner"} {
        fail_to_run "no Liberty or netlist for $module"
    }
}
set copies [lsort [lmap cell [get_cells -quiet -filter {ref_name == lumi_quad} *] {get_full_name $cell}]]
if {$copies ne [lsort $::env(FLAT_QUADS)]} {
    fail_to_run "the top holds the copies {$copies}, not {$::env(FLAT_QUADS)}"
}
foreach quad $::env(FLAT_QUADS) {
    set cell [get_cells -quiet $quad]
    if {$cell eq "" || [get_property $cell ref_name] ne "lumi_quad" || ![get_property $cell is_hierarchical]} {
        fail_to_run "$quad is not a linked copy of lumi_quad"
    }
}

# PARASITICS
if {[catch {
    capture spef_text {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach quad $::env(FLAT_QUADS) {
            read_spef -path $quad $::env(FLAT_QUAD_SPEF)
        }
    }
} message]} {
    fail_to_run "read_spef stopped: $message"
}
puts -nonewline $spef_text
set spef_warnings [regexp -all -line {^Warning} $spef_text]

# CONSTRAINTS
# Any warning while the constraints are read means a line that did not take, except the one below.
set ::env(SIGNOFF_MODE) $mode
if {[catch {capture sdc_text { read_sdc $::env(FLAT_SDC) }} message]} {
    fail_to_run "read_sdc stopped: $message"
}
puts -nonewline $sdc_text
set boundary_bounds 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^Warning 1551: .* 'u_quad[0-9]/scan_in\[[0-9]+\]' is not a valid endpoint\.$} $line]} {
        incr boundary_bounds
    } elseif {[regexp {^Warning} $line]} {
        fail_to_run "the constraints did not apply: $line"
    }
}

# The constraints bound the ADC bits at the partitions' scan_in pins, which are endpoints only while a partition
# is a macro. Flat, they are hierarchical pins and sta drops the bound, so the same bound is put through them:
# the partitions read scan_in only while scan_en is high, never in func.
if {$boundary_bounds > 0} {
    set scan_pins [get_pins {u_quad*/scan_in[*]}]
    set_max_delay [get_property [get_clocks clk_adc] period] -ignore_clock_latency -from [get_clocks clk_adc] \
        -through $scan_pins
    set_false_path -hold -from [get_clocks clk_adc] -through $scan_pins
}

# The top has no clock tree before routing, so with its parasitics estimated every clock stays ideal. A
# propagated clock there would run each clock net unbuffered to every sink.
if {!$estimated} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}

# ANNOTATION
# A driver with no load has no wire to extract (spare SRAM outputs), and a port's net runs only to its pad's
# own pad pin and bond pad, so neither is counted.
capture annotation { report_parasitic_annotation -report_unannotated }
puts $report $annotation
set lines [split [string trim $annotation] "\n"]
set unannotated_at [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set partial_at [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
if {$unannotated_at != 0 || $partial_at < 0
    || $partial_at != [lindex [regexp -inline {\d+} [lindex $lines 0]] 0] + 1} {
    fail_to_run "unparsed annotation report"
}
proc pad_metal {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match bondpad_* $cell] || ([string match sg13g2_IOPad* $cell]
        && [get_property $pin lib_pin_name] eq "pad")}]
}
set unannotated {}
set open_outputs 0
# A partially annotated driver is listed with the loads it misses, which are indented one space further. The
# spare cells' outputs are open, so they are listed with no net at all and have nothing to annotate.
foreach line [lreplace [lreplace $lines $partial_at $partial_at] 0 0] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet [get_full_name $port]]
    } else {
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin ne "" && $net eq "NULL"} {
            incr open_outputs
            continue
        }
    }
    if {$net eq "" || $net eq "NULL"} {
        fail_to_run "unannotated driver $name has no net"
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet [get_full_name $net]]
    if {[llength $pins] + [llength $ports] < 2} {
        continue
    }
    if {[llength $ports] == 1 && [llength [lsearch -all -inline -not [lmap pin $pins {pad_metal $pin}] 1]] == 0} {
        continue
    }
    lappend unannotated $name
}

# The level a pin belongs to, a partition copy or the top.
proc level {pin_name} {
    if {[regexp {^(u_quad[0-9]+)/} $pin_name -> quad]} {
        return $quad
    }
    return lumi_top
}

# CLOCK PIN SLEW
# Each level judges the slew at its own clock pins with its own parasitics, so the partitions' registers are judged
# here again behind the top's tree, at every clock pin of both levels.
if {$check eq "slew"} {
    close $report
    set limit $::env(FLAT_CLOCK_SLEW_LIMIT)
    set clock_pins [all_registers -clock_pins]
    if {[llength $clock_pins] == 0} {
        fail_to_run "no register clock pins"
    }
    set slews {}
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail_to_run "no slew at [get_full_name $pin]"
        }
        lappend slews [list $slew [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over [llength [lsearch -all -inline -not [lmap entry $slews {expr {[lindex $entry 0] > $limit}}] 0]]
    set levels [dict create]
    foreach entry $slews {
        set level [level [lindex $entry 1]]
        if {![dict exists $levels $level]} {
            dict set levels $level $entry
        }
    }
    puts "FLAT $session: [llength $slews] clock pins, limit [format %.3f $limit] ns"
    foreach level [lsort [dict keys $levels]] {
        lassign [dict get $levels $level] slew name
        puts [format "FLAT %s: worst clock pin slew in %-8s %.3f ns at %s" $session $level $slew $name]
    }
    puts "FLAT $session: $over clock pins over the limit"
    if {$spef_warnings > 0 || [llength $unannotated] > $::env(FLAT_UNANNOTATED_LIMIT) || $over > 0} {
        puts "FLAT $session: FAIL"
        exit 1
    }
    puts "FLAT $session: no violation"
    return
}

# WORST SLACK
set delay [expr {$check eq "setup" ? "max" : "min"}]
capture worst_text { report_worst_slack -$delay -digits 3 }
if {![regexp "worst slack $delay (\\S+)" $worst_text -> worst] || ![string is double -strict $worst]} {
    fail_to_run "unparsed worst slack: [string trim $worst_text]"
}
if {abs($worst) > 1e6} {
    fail_to_run "no constrained path"
}
capture tns_text { report_tns -$delay -digits 3 }
if {![regexp "tns $delay (\\S+)" $tns_text -> tns] || ![string is double -strict $tns]} {
    fail_to_run "unparsed total negative slack: [string trim $tns_text]"
}
set worst_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
set worst_path [list [get_full_name [get_property $worst_end startpoint]] \
    [get_full_name [get_property $worst_end endpoint]]]
capture paths { report_checks -path_delay $delay -group_path_count 5 -digits 3 -fields {slew cap fanout} }
puts $report $paths

# BOUNDARY PATHS
# A path crosses a partition's edge where it passes one of the copies' own pins. Only the worst path from each
# source bus between each pair of levels is listed, as one reset or bus would otherwise fill the list.
set edge_pins [get_pins [lmap quad $::env(FLAT_QUADS) {string cat $quad /*}]]
set boundary_ends [find_timing_paths -path_delay $delay -through $edge_pins -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1]
set boundary {}
set listed {}
foreach path_end $boundary_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set key [list [level $start] [level $end] [regsub -all {\[[0-9]+\]} $start {[*]}]]
    if {[dict exists $listed $key]} {
        continue
    }
    dict set listed $key 1
    lappend boundary [list [get_property $path_end slack] $start $end]
    if {[llength $boundary] == $::env(FLAT_PATHS)} {
        break
    }
}
if {$boundary eq ""} {
    fail_to_run "no path crosses a partition edge"
}
capture paths {
    report_checks -path_delay $delay -through $edge_pins -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 \
        -digits 3 -fields {slew cap fanout}
}
puts $report $paths

# PATHS THROUGH NAMED CELLS
# With FLAT_THROUGH set, the worst path through each cell it names (the cells of a metal-only change) is listed.
set through {}
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
    foreach name $::env(FLAT_THROUGH) {
        set pins [get_pins -quiet $name/*]
        if {$pins eq ""} {
            fail_to_run "no cell $name to report paths through"
        }
        set path_end [lindex [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1] 0]
        if {$path_end eq ""} {
            fail_to_run "no timed path through $name"
        }
        lappend through [list $name [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        capture paths { report_checks -path_delay $delay -through $pins -digits 3 -fields {slew cap fanout} }
        puts $report $paths
    }
}
close $report

# RESULT
set failures 0
if {$estimated} {
    puts "FLAT $session: TOP PARASITICS ESTIMATED from placement with ideal clocks, not a final result"
}
puts "FLAT $session: $spef_warnings warnings while the parasitics were read"
set limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "FLAT $session: [llength $unannotated] unannotated drivers with loads (limit $limit)"
puts "FLAT $session: $open_outputs drivers with no net left out"
foreach name [lrange $unannotated 0 9] {
    puts "FLAT $session: unannotated $name"
}
if {[llength $unannotated] > $limit} {
    incr failures
}
puts [format "FLAT %s: worst %s slack %.3f ns, total %.3f ns, %s -> %s" $session $check $worst $tns \
    {*}$worst_path]
foreach entry $through {
    puts [format "FLAT %s: through %s, %s slack %.3f ns, %s -> %s" $session [lindex $entry 0] $check \
        {*}[lrange $entry 1 end]]
}
if {$worst < 0} {
    incr failures
}
puts "FLAT $session: [llength $boundary] worst paths across a partition edge"
foreach path $boundary {
    lassign $path slack start end
    puts [format "FLAT %s: boundary %8.3f  %s -> %s  %s -> %s" $session $slack [level $start] [level $end] $start $end]
}
if {$failures > 0} {
    puts "FLAT $session: FAIL"
    exit 1
}
puts "FLAT $session: no violation"
exit 0
