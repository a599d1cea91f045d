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
