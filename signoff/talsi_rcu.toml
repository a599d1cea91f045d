include = ["signoff/talsi_rcu.limits.toml", "signoff/talsi_rcu.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/talsi_rcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/talsi_rcu/base/6_final.odb"
gds = "build/flow/results/asap7/talsi_rcu/base/6_final.gds"
