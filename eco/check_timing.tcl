# Timing of the patched block in one mode and corner

source $::env(FLOW_SCRIPTS)/slack_figures.tcl
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
timing_setup

# worst setup and hold, and the worst path through the patch
set figures [slack_figures]
set out [open $::env(FIGURES) w]
foreach check {setup hold} {
  set value [dict get $figures $check]
  puts $out "$check $value"
  puts "check_timing: $::env(MODE) $::env(CORNER) $check [format %.1f $value] ps"
}
set patch_pins [get_pins -quiet -of_objects [get_cells -quiet $::env(ECO_PREFIX)_*]]
if {[llength $patch_pins] == 0} {
  error "check_timing: no cell of the patch ($::env(ECO_PREFIX)_*) in the database"
}
foreach {side check} {max setup min hold} {
  set worst ""
  foreach end [find_timing_paths -through $patch_pins -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "check_timing: no $check path through the patch"
  }
  puts $out "patch_$check $worst"
}
report_checks -through $patch_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(FIGURES).patch_setup.rpt
report_checks -through $patch_pins -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(FIGURES).patch_hold.rpt
close $out
