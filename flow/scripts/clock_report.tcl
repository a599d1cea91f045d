# Clock insertion delay and skew

foreach name {ODB SPEF LIBS SDC CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}

# read the routed block at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# macros are reported apart from the registers
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

# one line of figures for a set of clock pins
proc clock_line {clock kind pins} {
  set arrivals {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock report: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  return [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f  %s" $clock $kind [llength $arrivals] \
    $low [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}] $worst_slew $worst_pin]
}

# Take every register's clock pin, behind any number of clock gates, so that
# the figures cover the whole tree and not one level of it.
set report [open $::env(REPORT) w]
puts $report "# clock insertion delay and skew at $::env(CORNER), ps, over every register clock pin"
puts $report [format "%-8s %-9s %6s %8s %8s %8s %8s %9s  %s" clock sinks pins min mean max skew max_slew worst_slew_pin]
foreach clock [get_clocks *] {
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  if {[llength $register_pins] == 0} {
    error "clock report: [get_name $clock] reaches no register"
  }
  set lines [list [clock_line [get_name $clock] registers $register_pins]]
  if {[llength $macro_pins] > 0} {
    lappend lines [clock_line [get_name $clock] macros $macro_pins]
  }
  foreach line $lines {
    puts $report $line
    puts "clock report: $line"
  }
}
close $report
