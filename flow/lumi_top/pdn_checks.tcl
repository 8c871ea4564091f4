source $::env(LUMI_ROOT)/flow/common/checks.tcl

# ROWS UNDER BLOCKAGES
foreach row $::blocked_rows {
    lassign $row name site x y orient count spacing
    odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient HORIZONTAL $count $spacing
}
puts "pdn: [llength $::blocked_rows] rows under blockages put back without rails"

# SUPPLY VIAS
# Every SRAM supply pin and every partition strap must take vias from the grid.
check_sram_vias $::env(TOP_SRAM)
check_sram_vias $::env(QUAD_MASTER)

# TM2.BR
# A TopMetal2 line wider than 5 um keeps 5 um from any TopMetal2 line that runs beside it for more than 50 um.
source $::env(LUMI_ROOT)/flow/lumi_top/tm2_spacing.tcl
check_topmetal2_spacing
add_topmetal2_keepouts
