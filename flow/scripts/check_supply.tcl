# Supply check

# fail on an unconnected supply pin or a broken grid
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
flow_check_supplies 0
