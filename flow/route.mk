# Talsi-RCU flow settings from the clock tree on

# figures come from the sign-off run, so the flow's metric reports are skipped
export SKIP_REPORT_METRICS = 1

# clock tree: port budgets follow the tree, so the SDC is read again after it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Group the registers into clusters of at most 16 within 20 um before the
# tree is built. Leaves that the H-tree still hands to a far buffer are
# moved to their registers after it (cts_post.tcl).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
# Repair setup to 20 ps: routed parasitics took the worst setup path from
# its 10 ps repair target to +6.4 ps in the first release run and from
# +10.35 ps at global route to -0.6 ps in the third.
export SETUP_SLACK_MARGIN = 20

# global route: the platform routes clocks on M4 to M7; repair keeps the
# placement's fanout limit
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl

# final report: M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
