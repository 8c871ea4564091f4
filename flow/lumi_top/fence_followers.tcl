# BANK FENCE FOLLOWERS
# Synthesis flattens the banks, so only registers and a few named cells carry a bank's name, and the fence took
# those alone. The gates between them, and buffers that repair adds later, stood outside the strip, and their
# wires to the SRAM inputs broke the slew and capacitance limits. A cell without a fence joins a bank's fence when
# every load it drives lies in that fence or on that bank's SRAMs, until no cell changes.
set block [ord::get_db_block]
proc fence_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    if {[[$inst getMaster] getName] eq $::env(TOP_SRAM) &&
        [regexp {g_bank\\?\[([0-9])\\?\]} [$inst getName] match bank] &&
        [[ord::get_db_block] findGroup "bank${bank}_logic"] ne "NULL"} {
        return "bank${bank}_logic"
    }
    return ""
}

set followers 0
for {set pass 0} {$pass < 32} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set fences {}
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getIoType] ne "INPUT"} continue
                incr loads
                set fence [fence_of [$other getInst]]
                if {$fence ni $fences} {
                    lappend fences $fence
                }
            }
        }
        if {!$loads || [llength $fences] != 1 || [lindex $fences 0] eq ""} continue
        [$block findGroup [lindex $fences 0]] addInst $inst
        incr joined
    }
    incr followers $joined
    if {!$joined} break
}
puts "bank fence followers: $followers"
