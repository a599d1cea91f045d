# Limits for design repair (placement and global route sessions only).
#
# Fanout: the second release run's slew miss was one net in the rounding
# unit, a BUFx10 from placement repair driving about 100 loads spread over
# the unit, whose far pins reached 327.6 ps at SS after detailed routing
# although repair had kept it 20% inside the 320 ps limit on estimated
# wires. Splitting such nets into buffer trees keeps each routed net short.
#
# Slew: in the fourth release run the worst routed slew was 322.5 ps at SS on
# control.operand[111]/D, at the end of 144 um of M4 along the south edge from
# the port buffer of req_operand[111]. Global route had estimated 214 ps on
# that pin, and the extraction gave the wire 37.3 fF where the estimate's M4
# capacitance gives 27 fF: long wires in the bundle of port nets along the
# edge extract about 1.6 times their estimated slew. Repair therefore keeps
# slew under 240 ps, which with the 20% slew margin aims at 192 ps, so that
# such a net stays under 320 ps when routed. The sign-off limit stays the
# Liberty's 320 ps; the post-route ECO sets it back before its own check.
#
# Both limits are set in the repair sessions only; the sign-off constraints
# are unchanged.
set talsi_max_fanout 32
set talsi_repair_max_slew 240
set_max_fanout $talsi_max_fanout [current_design]
set_max_transition $talsi_repair_max_slew [current_design]
puts "repair_limits: repair_design keeps fanout at most $talsi_max_fanout and slew under $talsi_repair_max_slew ps"
