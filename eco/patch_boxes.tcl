# ECO cells for the picture

read_db $::env(ODB)
set out [open $::env(BOXES) a]

# mark the cells that the ECO added
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(ECO_PREFIX)_*" [$inst getName]] || ([lsearch -exact $::env(REPAIR_CELLS) [$inst getName]] >= 0)} {
    set box [$inst getBBox]
    puts $out "patch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr marked
  }
}
close $out
puts "patch boxes: $marked cells marked"
if {$marked == 0} {
  error "patch boxes: no cell of the ECO found"
}
