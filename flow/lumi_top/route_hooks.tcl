# AFTER DETAILED ROUTING
# The routed ECO first, as in release 1.1, then the hold margin taken with the kit's Liberty.
source [file join $::env(LUMI_ROOT) flow lumi_top route_eco.tcl]
source [file join $::env(LUMI_ROOT) flow lumi_top hold_kit.tcl]
