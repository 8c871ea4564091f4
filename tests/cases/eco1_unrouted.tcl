# A copy of a routed database with the wires of one instance's output nets removed
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_INSTANCE)]
if {$inst eq "NULL"} {
    error "case: no instance $::env(CASE_INSTANCE)"
}
set cleared {}
foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    odb::dbWire_destroy [[$iterm getNet] getWire]
    lappend cleared [[$iterm getNet] getName]
}
if {![llength $cleared]} {
    error "case: $::env(CASE_INSTANCE) drives no routed net"
}
puts "case: wires of [join $cleared {, }] removed"
write_db $::env(CASE_OUTPUT)
