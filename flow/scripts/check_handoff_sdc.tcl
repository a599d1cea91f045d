# Stand-alone constraints against the project's own

foreach name {NETLIST SPEF LIBS SDC FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff sdc check: $name is not set"
    exit 1
  }
}
foreach file [list $::env(FIGURES) [file rootname $::env(FIGURES)].sdc $::env(SDC)] {
  if {![file exists $file]} {
    puts "handoff sdc check: FAIL, $file is missing"
    exit 1
  }
}
source [file dirname [info script]]/slack_figures.tcl

# Slack may differ by rounding only, because the file holds the project's
# port delays to a thousandth of a picosecond.
set tolerance 0.01

# read the final netlist and the hand-off constraints alone
suppress_msg 1212 1010
if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design talsi_rcu
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  timing_setup
  set figures [slack_figures]
  write_sdc -no_timestamp -digits 4 [file rootname $::env(FIGURES)].handoff.sdc
} message]} {
  puts "handoff sdc check: FAIL, $message"
  exit 1
}

# Compare the constraints as the timer holds them, port delays aside, which
# the project gives from a reference pin and the file as numbers.
proc held_constraints {file} {
  set channel [open $file r]
  set text [regsub -all {\\\n\s*} [read $channel] " "]
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^(set_input_delay|set_output_delay|#|$)}]
  close $channel
  return $lines
}
set project [held_constraints [file rootname $::env(FIGURES)].sdc]
set handoff [held_constraints [file rootname $::env(FIGURES)].handoff.sdc]
set failed 0
foreach line $project {
  if {$line ni $handoff} {
    puts "handoff sdc check: only the project's constraints hold: $line"
    incr failed
  }
}
foreach line $handoff {
  if {$line ni $project} {
    puts "handoff sdc check: only the hand-off constraints hold: $line"
    incr failed
  }
}
puts "handoff sdc check: [llength $project] constraints besides the port delays, $failed differ"

# compare the worst slack with the project's constraints at the same corner
set expected_figures [open $::env(FIGURES) r]
set ports_agree 0
puts [format "%-16s %12s %12s %10s" figure project handoff difference]
while {[gets $expected_figures line] >= 0} {
  lassign $line name expected
  if {![dict exists $figures $name]} {
    puts "handoff sdc check: FAIL, no figure $name"
    exit 1
  }
  set measured [dict get $figures $name]
  set difference [expr {$measured - $expected}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict " differs"
    incr failed
  }
  if {[string first / $name] < 0 || $verdict ne ""} {
    puts [format "%-16s %12.4f %12.4f %10.4f%s" $name $expected $measured $difference $verdict]
  } else {
    incr ports_agree
  }
  dict unset figures $name
}
puts "handoff sdc check: $ports_agree slack figures at single ports agree"
close $expected_figures
if {[dict size $figures]} {
  puts "handoff sdc check: FAIL, the project figures lack [dict keys $figures]"
  exit 1
}
if {$failed} {
  puts "handoff sdc check: FAIL, $failed constraints or figures differ from the project's ($::env(SDC))"
  exit 1
}
puts "handoff sdc check: PASS, $::env(SDC) gives the project's worst slack"
