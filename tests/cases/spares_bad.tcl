# The partition's spare clusters are taken out after the rows are cut, and placing them again must fail where no
# set of clusters within the area share reaches every row, or where the keep-outs leave no place for a cluster.
foreach name {TEST_LIBERTY TEST_DB TEST_CONFIG LUMI_ROOT} {
    if {![info exists ::env($name)]} {
        error "spares_bad: $name is not set"
    }
}
foreach liberty $::env(TEST_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(TEST_DB)
set block [ord::get_db_block]

# SETTINGS OF THE PARTITION
set handle [open $::env(TEST_CONFIG) r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(QUAD_\w+)\s*=\s*([^$]*?)\s*$} $line -> name value]} {
        set ::env($name) $value
    }
}
close $handle

# CLUSTERS OUT
set spare_nets [lmap net [$block getNets] {expr {[string match spare_* [$net getName]] ? $net : [continue]}}]
foreach net $spare_nets {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $spare_nets {
    odb::dbNet_destroy $net
}
if {!$removed} {
    error "spares_bad: $::env(TEST_DB) holds no spare cells"
}

proc place_spares {} {
    source $::env(LUMI_ROOT)/flow/lumi_quad/spares.tcl
}
set missed {}
foreach {label name value} {
    "reach of 60 um" QUAD_SPARE_REACH 60
    "clearance of 1000 um" QUAD_SPARE_CLEARANCE 1000
    "share of at most 1.0%" QUAD_SPARE_SHARE_MAX 1.0
} {
    set saved $::env($name)
    set ::env($name) $value
    if {[catch place_spares message]} {
        puts "spares_bad: $label failed as it must: $message"
    } else {
        lappend missed $label
        puts "spares_bad: $label placed clusters"
    }
    set ::env($name) $saved
}

# A GOOD CASE
# With the partition's own settings the clusters must go in again.
if {[catch place_spares message]} {
    puts "spares_bad: the partition's own settings failed: $message"
    exit 1
}
if {[llength $missed]} {
    puts "spares_bad: FAIL, placed clusters on bad settings: $missed"
    exit 1
}
puts "spares_bad: the spare placement failed on every bad setting"
