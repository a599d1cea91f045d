# Release 1.1: ERRORS cleared by a write, as an ECO on the routed release 1.0 block
include = ["signoff/talsi_rcu.limits.toml", "signoff/talsi_rcu.common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
# The patched copy's netlist (1_2_yosys.v) with the 59 flip-flops whose
# inferred type changed given the routed release's names (make eco-names,
# eco/name_registers.py; instance names only), since registers pair by name.
synth = "build/eco1/synth.v"
odb = "build/flow/results/asap7/talsi_rcu/eco1/6_final.odb"
gds = "build/flow/results/asap7/talsi_rcu/eco1/6_final.gds"

# the routed release database keeps its placement, clock tree, ports and pins
[frozen]
start = "build/flow/results/asap7/talsi_rcu/base/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The gates of the release's next state that the patch left without loads,
# as build/eco1/patch.txt lists them (written by eco/build_patch.py).
except = [
  "_20647_", "_20651_", "_20653_", "_20654_", "_20655_", "_20656_", "_20657_", "_20658_",
  "_20660_", "_20662_", "_20664_", "_20671_", "_20672_", "_20673_", "_20675_", "_20676_",
  "_20679_", "_20680_", "_20681_", "_20682_", "_20685_", "_20686_", "_20687_", "_20689_",
  "_20691_", "_20692_", "_20693_", "_20694_", "_20695_", "_20696_", "_20697_", "_20698_",
  "_20699_", "_20700_", "_24429_", "_24430_", "_24431_", "_24432_", "_24433_", "_24434_",
  "_24435_", "_24437_", "_24439_", "_24440_", "_24441_", "_24442_", "_24443_", "_24444_",
  "_24445_", "_24447_", "_27040_", "_27060_", "_27061_", "_27062_", "hold15045", "hold15049",
  "hold15061", "hold15099", "hold15120"
]
reason = "the ECO removes the routed gates that its patch leaves without loads; every other start cell keeps its place"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150
