# Multiplier hierarchy

# Keep the multiplier as a module, so that floorplanning finds its cells for
# the placement region. The slang frontend appends the instance path to the name.
setattr -mod -set keep_hierarchy 1 rcu_multiplier rcu_multiplier$*
select -assert-min 1 A:keep_hierarchy=1
