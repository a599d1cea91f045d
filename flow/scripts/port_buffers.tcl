# Hold every port buffer beside its pin (after global placement).
#
# Global placement pulls a port buffer towards its loads. In the third
# release run the buffer of req_operand[109] stood 140 um from its pin on the
# south edge, so the port's driving cell (BUFx4 in the constraints) drove
# that wire and the buffer's input reached 327.3 ps at SS against 320 ps.
# Each port buffer is moved here to the core point nearest its pin, before
# design repair, so that the long wire lies behind the buffer, where repair
# can buffer it, and legalisation takes the buffer to the nearest free site.
#
# A port buffer is the one BUF cell on a port's net, as buffer_ports and the
# scan stitching leave it. A signal port whose net does not end on exactly
# one buffer is an error, except the clock ports, which drive the tree.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk svc_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "port_buffers: port $name does not end on one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  if {$distance > 20 * [$block getDbUnitsPerMicron]} {
    incr far
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved beside their pins, $far of them from more than 20 um away"
if {$moved < 300} {
  error "port_buffers: only $moved port buffers found"
}
