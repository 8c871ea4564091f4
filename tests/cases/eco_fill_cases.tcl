# Cases for the fill step of a metal-only change, on the base top. A new wire is drawn across one fill shape of
# CASE_LAYER, and with CASE=extra_fill the fill step also draws one square on Metal4.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(CASE_LAYER)]

# WIRE ACROSS A FILL SHAPE
set crossed NULL
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
        set crossed [$fill getRect]
        break
    }
}
if {$crossed eq "NULL"} {
    error "eco fill case: no fill on $::env(CASE_LAYER)"
}
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set middle [expr {([$crossed yMin] + [$crossed yMax]) / 2}]
set wire [odb::dbWire_create [odb::dbNet_create $block eco_fill_case]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$crossed xMin] - $margin}] $middle
$encoder addPoint [expr {[$crossed xMax] + $margin}] $middle
$encoder end
puts "eco fill case: $::env(CASE_LAYER) wire at y $middle across the fill at x [$crossed xMin]"

# FILL STEP DRAWING ON METAL4
if {$::env(CASE) eq "extra_fill"} {
    rename density_fill density_fill_of_flow
    proc density_fill {args} {
        density_fill_of_flow {*}$args
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer Metal4] \
            [$core xMin] [$core yMin] [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 2000}]
    }
}

source $::env(CASE_SCRIPT)
