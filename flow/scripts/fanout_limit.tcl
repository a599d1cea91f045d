# Fanout limit for design repair (placement and global route sessions only).
#
# The last routed run's slew miss was one net in the rounding unit: a BUFx10
# from placement repair driving about 100 loads spread over the unit, whose
# far pins reached 327.6 ps at SS after detailed routing although repair had
# kept it 20% inside the 320 ps limit on estimated wires. Splitting such nets
# into buffer trees keeps each routed net short. The limit is set in the
# repair sessions only; the sign-off constraints are unchanged.
set talsi_max_fanout 32
set_max_fanout $talsi_max_fanout [current_design]
puts "fanout_limit: repair_design keeps fanout at most $talsi_max_fanout"
