# INPUT DIODES
# The top reaches these inputs over long wires, and its channels take no cells, so no diode can stand beside the
# pins there. Each input except the clock gets an antenna diode beside its pin inside the partition, which the
# abstract then shows as diffusion on the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk_core"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set box [$port getBBox]
    set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "input diodes: $diodes"
global_connect
