# PLACED TIMING
# Setup is worst at the slow corner and hold at the fast one, which both stand in the session.
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}

set report_file $::env(REPORTS_DIR)/place_timing.rpt
set handle [open $report_file w]
puts $handle [format "placed cells %d, standard-cell area %.0f um2" $cells $cell_area]
close $handle
report_worst_slack -max -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file

# WORST PATHS
# PLACE_REPORT_PATHS paths are given in full, with the PLACE_REPORT_FIELDS columns where that is set. Where
# PLACE_REPORT_ENDPOINTS is set, a list of that many worst endpoints comes first.
if {[info exists ::env(PLACE_REPORT_ENDPOINTS)]} {
    report_checks -path_delay max -corner slow -group_path_count $::env(PLACE_REPORT_ENDPOINTS) -format end \
        -digits 3 >> $report_file
}
set fields {}
if {[info exists ::env(PLACE_REPORT_FIELDS)]} {
    set fields [list -fields $::env(PLACE_REPORT_FIELDS)]
}
report_checks -path_delay max -corner slow -group_path_count $::env(PLACE_REPORT_PATHS) {*}$fields -digits 3 \
    >> $report_file
