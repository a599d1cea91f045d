# Release 1.1: ERRORS cleared by a write, as an ECO on the routed release 1.0 block
include = ["signoff/talsi_rcu.limits.toml", "signoff/talsi_rcu.common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/talsi_rcu/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/talsi_rcu/eco1/6_final.odb"
gds = "build/flow/results/asap7/talsi_rcu/eco1/6_final.gds"

# the routed release database keeps its placement, clock tree, ports and pins
[frozen]
start = "build/flow/results/asap7/talsi_rcu/base/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150
