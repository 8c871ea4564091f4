# CELL LIST
# The floorplan step repairs timing before any later step sets the cell list, so it is set here too.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no master $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# CROSS
# The partitions fill the corners. The north and south arms are an SRAM pair wide and the west and east arms a
# pair tall, each with a channel on both sides. The widths are whole sites and the heights whole rows, so that
# every copy lands on the track grid.
lassign [master_size $::env(QUAD_MASTER)] quad_width quad_height
lassign [master_size $::env(TOP_SRAM)] sram_width sram_height
set channel $::env(TOP_CHANNEL)
set pair_width $sram_width
set pair_height [expr {2 * $sram_height + $::env(TOP_SRAM_STRIP)}]
set arm_width [round_up [expr {$pair_width + 2 * $channel}] 0.48]
set arm_height [round_up [expr {$pair_height + 2 * $channel}] 3.78]
set core_width [expr {2 * $quad_width + $arm_width}]
set core_height [expr {2 * $quad_height + $arm_height}]

# DIE
# Seal ring, bond pads and pad cells stand outside the core ring, which gets its own space.
set pad_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin [expr {$pad_depth + $::env(TOP_RING_SPACE)}]
set die [round_up [expr {max($core_width, $core_height) + 2 * $margin}] 1.0]
set core_x [round_up [expr {($die - $core_width) / 2.0}] 0.48]
set core_y [round_up [expr {($die - $core_height) / 2.0}] 3.78]

set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "outline: partition %.2f x %.2f um, arms %.2f and %.2f um, core %.2f x %.2f um, die %.0f um" \
    $quad_width $quad_height $arm_width $arm_height $core_width $core_height $die]

# METAL REVISION TIES
# The floorplan step next removes cells without loads and gives every tie load a tie cell of its own, which took
# away all sixteen revision ties, the tie-hi cells with their open outputs too. They and their nets are marked
# dont_touch here, ahead of both, and every other tie cell is still split as before.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {u_metal_revision\.g_bit\\?\[[0-7]\\?\]\.u_tie_(hi|lo)$} [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 16} {
    error "outline: [llength $revision_ties] metal revision tie cells, not 16"
}
foreach inst $revision_ties {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "outline: 16 metal revision tie cells and their nets kept"
