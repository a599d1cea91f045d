# After detailed placement

# connect the supply pins of the cells that repair added, then check them
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
global_connect
flow_check_supplies 1
flow_check_macros
