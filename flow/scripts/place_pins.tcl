# Pin placement from the pin list

# read the list
set pin_file [open $::env(PIN_LIST) r]
set edge_pins [dict create south {} west {} north {}]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 2 || ![dict exists $edge_pins [lindex $line 0]]} {
    error "pin list: cannot read '$line'"
  }
  dict lappend edge_pins [lindex $line 0] [lindex $line 1]
}
close $pin_file

# check the list against the ports
set block [ord::get_db_block]
set listed [concat {*}[dict values $edge_pins]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name $listed {
  if {$name ni $ports} {
    error "pin list: $name is no port of [$block getName]"
  }
}
foreach name $ports {
  if {$name ni $listed} {
    error "pin list: port $name is not listed"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin list: a port is listed twice"
}

# die, core and the SRAM bank height
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set sram_height [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / $dbu}]
set bank_bottom [expr {double([$core yMax]) / $dbu - $sram_height}]

# south: request and result pins across the whole edge, west to east
set south [dict get $edge_pins south]
set edge_margin 5.0
set pitch [expr {($die_width - 2 * $edge_margin) / ([llength $south] - 1)}]
set x $edge_margin
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# west: register port below the SRAM bank, south to north
set west [dict get $edge_pins west]
set low [expr {$core_bottom + $edge_margin}]
set high [expr {$bank_bottom - $edge_margin}]
set pitch [expr {($high - $low) / ([llength $west] - 1)}]
set y $low
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# north: scan pins in the middle, 2 um apart
set north [dict get $edge_pins north]
set pitch 2.0
set x [expr {$die_width / 2 - $pitch * ([llength $north] - 1) / 2}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "Placed [llength $listed] pins from $::env(PIN_LIST)"
