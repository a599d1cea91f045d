# Constraints after the clock tree

# Read the SDC again now that the tree is built, so that the port budgets
# count from the mean clock arrival, then repair and legalise.
source $::env(FLOW_SCRIPTS)/legalize_prepare.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
