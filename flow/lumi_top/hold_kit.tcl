# HOLD MARGIN WITH THE KIT'S LIBERTY
# The routed ECO before this step repairs hold in the flow's own session, which times the cells with the flow
# platform's copy of the cell Liberty (revision 0.1.3) and the nominal extracted capacitance. The project's flat
# timing and the partition's views read the kit's cell Liberty (revision 0.1.4), whose fast corner is 2% to 9%
# quicker on the top's SRAM write data paths, and sign-off takes the fast corner's capacitance 12% under the
# nominal. In release 1.2's first layout that left one per-bunch SRAM data input at +0.009 ns in flat timing,
# against the release's +0.02 ns.
#
# This step leaves the routed ECO as it is. It times the routed top in both modes in a session of its own (see
# hold_kit_check.tcl), with the kit's Liberty at the fast corner and the scaled capacitance, and puts one delay
# cell ahead of each endpoint under TOP_KIT_HOLD_TARGET, or ahead of the buffer that drives it alone. The target
# is the release's +0.02 ns with 0.02 ns for the difference between this extraction and sign-off's. The cells are
# legalized with every other cell held, and only the nets on their pins are routed again. The timing is then taken once more, and the step stops if any endpoint
# is still under the target after TOP_KIT_HOLD_ROUNDS rounds.
source [file join $::env(LUMI_ROOT) scripts legalize_changed.tcl]
set block [ord::get_db_block]
set ::hold_kit_dir [file join $::env(LOG_DIR) hold_kit]
file mkdir $::hold_kit_dir
set ::hold_kit_report [open [file join $::env(REPORTS_DIR) hold_kit.rpt] w]
set check_script [file join [file dirname [info script]] hold_kit_check.tcl]
set target $::env(TOP_KIT_HOLD_TARGET)
set rounds $::env(TOP_KIT_HOLD_ROUNDS)
set cell $::env(TOP_KIT_HOLD_CELL)
set dbu [$block getDbUnitsPerMicron]
set added {}

for {set round 1} {$round <= $rounds + 1} {incr round} {
    # TIMING
    set def [file join $::hold_kit_dir round_$round.def]
    write_def $def
    set endpoints [dict create]
    foreach mode {func shift} {
        set list [file join $::hold_kit_dir round_${round}_$mode.txt]
        set log [file join $::hold_kit_dir round_${round}_$mode.log]
        set ::env(HOLD_LEFS) $::env(TOP_KIT_HOLD_LEFS)
        set ::env(HOLD_LIBS) $::env(TOP_KIT_HOLD_LIBS)
        set ::env(HOLD_DEF) $def
        set ::env(HOLD_SDC) $::env(TOP_CONSTRAINTS)
        set ::env(HOLD_MODE) $mode
        set ::env(HOLD_RC_RULES) $::env(TOP_RC_RULES)
        set ::env(HOLD_CAP_FACTOR) $::env(TOP_KIT_HOLD_CAP_FACTOR)
        set ::env(HOLD_TARGET) $target
        set ::env(HOLD_OUTPUT) $list
        set ::env(HOLD_SPEF) [file join $::hold_kit_dir round_${round}_$mode.spef]
        file delete -force $list
        # Status 1 means endpoints listed, and anything else but 0 a session that could not run.
        set status 0
        if {[catch {exec openroad -exit -no_splash -threads $::env(NUM_CORES) $check_script >& $log} message \
                options]} {
            set code [dict get $options -errorcode]
            if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
                error "hold kit: the timing session of round $round, mode $mode, stopped: $message (see $log)"
            }
            set status 1
        }
        set handle [open $log r]
        set summary [lsearch -inline -regexp [split [read $handle] "\n"] {^hold kit check: mode}]
        close $handle
        if {$summary eq "" || ![file exists $list]} {
            error "hold kit: the timing session of round $round, mode $mode, gave no result (see $log)"
        }
        puts "round $round: $summary"
        puts $::hold_kit_report "round $round: $summary"
        set handle [open $list r]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
        if {($status == 1) != ([string trim [join $lines ""]] ne "")} {
            error "hold kit: the timing session of round $round, mode $mode, gave status $status against its list"
        }
        foreach line $lines {
            if {$line eq ""} {
                continue
            }
            lassign $line instance pin slack
            set key [list $instance $pin]
            if {![dict exists $endpoints $key] || $slack < [dict get $endpoints $key]} {
                dict set endpoints $key $slack
            }
        }
    }
    if {[dict size $endpoints] == 0} {
        break
    }
    dict for {key slack} $endpoints {
        puts $::hold_kit_report [format "round %d: %-70s %8.4f ns" $round [join $key /] $slack]
    }
    if {$round > $rounds} {
        close $::hold_kit_report
        error "hold kit: [dict size $endpoints] endpoints still under $target ns after $rounds rounds"
    }

    # DELAY CELLS
    global_route -start_incremental
    set new {}
    set touched [dict create]
    dict for {key slack} $endpoints {
        lassign $key instance pin
        if {$pin eq ""} {
            close $::hold_kit_report
            error "hold kit: the port $instance is under the target, and a port gets no delay cell here"
        }
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            close $::hold_kit_report
            error "hold kit: no instance $instance"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        # Where the endpoint's driver is a buffer that drives it alone, as each SRAM input's buffer beside its pin
        # does, the delay cell goes ahead of that buffer: the delay cell's own output is too slow for the SRAM's
        # slew limit (0.70 ns against 0.595 ns at the slow corner in a first trial). The cell starts at that
        # driver, which the flow has already placed beside the endpoint.
        set driver {}
        set loads 0
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            } elseif {[$member isInputSignal]} {
                incr loads
            }
        }
        if {$driver ne "" && $loads == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm A]
            set net [$iterm getNet]
        }
        if {$driver ne ""} {
            set location [[$driver getInst] getLocation]
        } else {
            set box [$iterm getBBox]
            set location [list [$box xMin] [$box yMin]]
        }
        set sta_pin [sta::db_to_sta_pin $iterm]
        set sta_net [sta::db_to_sta_net $net]
        insert_buffer -buffer_cell $cell -net $sta_net -load_pins $sta_pin -buffer_name hold_kit \
            -net_name hold_kit_net -location [list [expr {[lindex $location 0] / double($dbu)}] \
            [expr {[lindex $location 1] / double($dbu)}]]
        set delayed [$iterm getNet]
        foreach member [$delayed getITerms] {
            if {[$member isOutputSignal]} {
                lappend new [$member getInst]
            }
        }
        puts $::hold_kit_report [format "round %d: %s ahead of %s/%s, for %s/%s" $round $cell \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $instance $pin]
    }

    # LEGALIZATION AND ROUTING
    legalize_changed $block $new
    foreach inst $new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
        lappend added [$inst getName]
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_hold_kit_drc.rpt] -verbose 1
    puts "hold kit: round $round added [llength $new] delay cells, [dict size $touched] nets routed again"
}
puts $::hold_kit_report "delay cells added: [llength $added]"
close $::hold_kit_report
puts "hold kit: [llength $added] delay cells added"
