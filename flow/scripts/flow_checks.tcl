# Flow checks

# Each check stops the flow with an error, so that a run that breaks a rule
# never goes on to the next stage.

proc flow_check_constraints {sdc} {
  # read the SDC again and keep what the timer says about it
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "flow check: $sdc does not read: $message"
  }
  set warnings [regexp -all -inline -line {^.*(WARNING|ERROR) STA-.*$} $output]
  if {[llength $warnings]} {
    error "flow check: $sdc names objects that match nothing or fails:\n[join $warnings \n]"
  }
  puts "flow check: $sdc reads without a warning"
}

proc flow_check_endpoints {} {
  # every endpoint timed, no unclocked register, no loop
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set output [utl::teeStringEnd]
  if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $output line]} {
    error "flow check: check_setup is not clean: $line"
  }
  puts "flow check: check_setup is clean"
}

proc flow_check_macros {} {
  # every macro placed, fixed, upright, inside the core, on the grid, apart
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "flow check: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "flow check: macro $name stands [$inst getOrient], not upright"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "flow check: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "flow check: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "flow check: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    error "flow check: no macro found"
  }
  puts "flow check: [llength $macros] macros are legal"
}

proc flow_check_supplies {placed} {
  # every supply pin on a net of its kind
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "flow check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr count
    }
  }

  # every supply net reaches its pins through the grid
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [expr {$placed ? {} : {-floorplanning}}]
    utl::teeStringBegin
    set failed [catch {check_power_grid -net [$net getName] {*}$options} message]
    set output [utl::teeStringEnd]
    if {$failed || [regexp -line {^.*(WARNING|ERROR) PSM-.*$} $output line]} {
      error "flow check: supply net [$net getName] fails check_power_grid: [expr {$failed ? $message : $line}]"
    }
  }
  puts "flow check: $count supply pins are connected"
}
