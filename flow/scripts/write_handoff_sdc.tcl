# Stand-alone constraints of the routed block

foreach name {ODB SPEF LIBS SDC MODE CORNER OUT FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff sdc: $name is not set"
  }
}
source [file dirname [info script]]/slack_figures.tcl

# read the routed block at one corner
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# time it with the project's own constraints, as the sign-off reads them
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(SDC)
timing_setup
set figures [open $::env(FIGURES) w]
dict for {name value} [slack_figures] {
  puts $figures [format "%s %.4f" $name $value]
}
close $figures
write_sdc -no_timestamp -digits 4 [file rootname $::env(FIGURES)].sdc
puts "handoff sdc: worst slack and constraints as read from $::env(SDC) written to $::env(FIGURES)"

# Word of a command as Tcl reads it back: a query stays a command
# substitution, and anything else is braced where it needs to be.
proc sdc_word {word} {
  if {[dict exists $::queries $word] || [string is double -strict $word] || ![regexp {[][\s{}$;"\\]} $word]} {
    return $word
  }
  return "{$word}"
}

# Object queries are checked against the block and kept as text.
set queries {}
proc query {command args} {
  set found [uplevel #0 [list $command {*}$args]]
  if {[llength $found] == 0} {
    if {"-quiet" in $args} {
      return ""
    }
    error "handoff sdc: $command $args matches nothing"
  }
  set words [lmap word $args { if {$word eq "-quiet"} continue; sdc_word $word }]
  set text "\[[join [concat $command $words]]\]"
  dict set ::queries $text 1
  return $text
}

# The clock's arrival at the register that the helper picks, early and late.
set arrivals {}
proc reference {clock} {
  set reference_pin [dict get [at_mean_arrival $clock] -reference_pin]
  set vertex [lindex [$reference_pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    dict set ::arrivals $clock $side [sta::time_sta_ui [$path arrival]]
  }
  dict set ::arrivals $clock pin [get_full_name $reference_pin]
  return [list -clock $clock -reference_pin @$clock]
}

# Keep each timing command with the line of the constraints it came from.
set calls {}
proc record {command line args} {
  lappend ::calls [list $line $command $args]
}

# read the constraints again in a recorder
set recorder [interp create]
$recorder eval {
  rename source read_constraints
  proc source {file} {}
  proc unknown {args} {
    error "handoff sdc: no rule for [lindex $args 0]"
  }
  set ::clock_tree_built 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  $recorder alias ${command}_query query $command
  $recorder eval [list proc $command args "${command}_query {*}\$args"]
}
$recorder alias at_mean_arrival reference
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_case_analysis set_driving_cell set_drive set_load set_input_transition
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_fanout
                 set_max_capacitance} {
  $recorder alias ${command}_record record $command
  $recorder eval [list proc $command args "${command}_record \[dict get \[info frame -1\] line\] {*}\$args"]
}
$recorder eval [list read_constraints $::env(SDC)]
interp delete $recorder

# Split a port delay into its maximum and minimum, and move each by the
# reference register's clock arrival, late for the maximum and early for the
# minimum. The timer reads a reference pin that way for output delays too.
proc port_delays {command arguments} {
  set options {}
  set values {}
  set sides {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr at]]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word ""
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    if {[dict exists $options -reference_pin]} {
      set clock [string range [dict get $options -reference_pin] 1 end]
      set arrival [dict get $::arrivals $clock $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    }
    set words [list $command -clock [dict get $options -clock] -$side [format %.3f $value]]
    dict for {option argument} $options {
      if {$option ni {-clock -reference_pin}} {
        lappend words $option {*}[expr {$argument eq "" ? "" : [sdc_word $argument]}]
      }
    }
    lappend words [sdc_word $ports]
    lappend lines [join $words]
  }
  return $lines
}

# The comment block that leads the group a line belongs to.
set channel [open $::env(SDC) r]
set source_lines [split [read $channel] \n]
close $channel
proc comment_block {line} {
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $::source_lines $at]] ne "" && ![string match #* [string trim [lindex $::source_lines $at]]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [string match #* [string trim [lindex $::source_lines $at]]]} {
    set block [linsert $block 0 [string trim [lindex $::source_lines $at]]]
    incr at -1
  }
  return [list $at $block]
}

# write the stand-alone constraints
set mode_title [string trim [string range [lindex $source_lines 0] 1 end]]
set sdc [open $::env(OUT) w]
puts $sdc "# $mode_title, [string toupper $::env(CORNER)] corner"
puts $sdc ""
puts $sdc "# Written by flow/scripts/write_handoff_sdc.tcl from [file tail $::env(SDC)] and the routed block."
puts $sdc "# Times in ps, capacitance in fF."
puts $sdc "#"
puts $sdc "# Every port delay counts from the clock edge at the clock port. It is the"
puts $sdc "# budget moved by the clock's arrival at the register nearest the mean arrival,"
puts $sdc "# added at inputs and taken off at outputs, late for a maximum delay and early"
puts $sdc "# for a minimum one. The arrivals are those of the [string toupper $::env(CORNER)] corner:"
dict for {clock arrival} $arrivals {
  puts $sdc [format "#   %s at %s, %.3f ps early and %.3f ps late" $clock [dict get $arrival pin] [dict get $arrival min] [dict get $arrival max]]
}
set written {}
foreach call $calls {
  lassign $call line command arguments
  lassign [comment_block $line] block_line block
  if {[llength $block] && ![dict exists $written $block_line]} {
    dict set written $block_line 1
    puts $sdc ""
    puts $sdc [join $block \n]
  }
  if {$command in {set_input_delay set_output_delay}} {
    puts $sdc [join [port_delays $command $arguments] \n]
  } else {
    puts $sdc [join [concat $command [lmap word $arguments { sdc_word $word }]]]
  }
}
close $sdc
puts "handoff sdc: wrote $::env(OUT)"
