# Before global route: the legalisation preparation that detailed placement
# uses, and the repair limits for the global-route repair.
source $::env(FLOW_SCRIPTS)/detail_place_pre.tcl
source $::env(FLOW_SCRIPTS)/repair_limits.tcl
