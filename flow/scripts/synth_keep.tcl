# Kept hierarchy

# Keep the multiplier as a module, so that floorplanning finds its cells for
# the placement region. The slang frontend appends the instance path to the name.
setattr -mod -set keep_hierarchy 1 rcu_multiplier rcu_multiplier$*
select -assert-min 1 A:keep_hierarchy=1

# Keep the wide adders and rounding as modules too. Flattened into the top,
# the mapper judged their carry chains against the top's worst path and
# rippled them, 420 ps over the period in the resolver.
setattr -mod -set keep_hierarchy 1 rcu_resolve$* rcu_bcd_convert$* rcu_round$* rcu_exp_estimate$*
select -assert-min 5 A:keep_hierarchy=1

# Keep state registers and register arrays as written
# Registers are paired with the RTL by name. One-hot recoding gives a state
# register new bits under its old name, and merged memory ports fold the
# elements of an array into one wide word, so both are left out here.
setattr -set fsm_encoding {"none"} w:*
memory_collect
memory_map
