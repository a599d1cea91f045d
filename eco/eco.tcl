# Functional ECO on the routed release database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/legalize_prepare.tcl
source $::env(FLOW_SCRIPTS)/slack_figures.tcl
set started [clock seconds]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
  flush $report
}

# load the release database and time it with the release's extraction
read_db $::env(START_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
timing_setup
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {side corner args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f $worst]
}
proc timing_note {label} {
  set read_path [list -from [get_pins -hierarchical {power_table.read_register*/CLK}]]
  note [format "%-34s setup SS %7s  hold SS %7s  hold FF %7s  read register setup SS %7s" $label \
    [worst max slow] [worst min slow] [worst min fast] [worst max slow {*}$read_path]]
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
timing_note "release, extracted"

# Remove the fill, and record where every start cell stands, so that the
# legaliser moves only the patch's cells.
remove_fillers
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}
note "start cells without fill: [dict size $start_status]"

proc legalize_new {} {
  global start_status
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# edit the netlist between the start and end of an incremental global route
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(PATCH_TCL)
note "cells added by the patch: [llength $eco_new_insts]; routed gates removed: [llength $eco_removed_insts]"
foreach name $eco_removed_insts {
  note "  removed $name"
}

# Place each new cell at the mean of its drivers and loads, the new cells
# last, and legalise them into free sites beside that point.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set each_net [$iterm getNet]
      if {$each_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$each_net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
          continue
        }
        if {[$other_inst getPlacementStatus] eq "NONE" && [lsearch -exact $placed $other_inst] < 0} {
          continue
        }
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $placed $inst] < 0} {
      lappend placed $inst
    }
  }
}
if {[llength $placed] != [llength $eco_new_insts]} {
  error "eco: [expr {[llength $eco_new_insts] - [llength $placed]}] new cells found no driver or load to stand by"
}
legalize_new
proc moved_start_cells {} {
  global start_location
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}
note "new cells legalised; start cells moved: [moved_start_cells]"

# Buffer each routed net that the patch reads where the patch's pins lie far
# from its driver. In the first ECO run the core reset's synchroniser drove
# patch cells 70 um away and its pins read 378 ps at SS, against 320 ps.
set buffered 0
foreach name [lsort [array names net o*]] {
  set driver NULL
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $eco_new_insts [$iterm getInst]] >= 0} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "NULL" || [llength $pins] == 0} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 40.0} {
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net($name) getName]] -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $::env(ECO_PREFIX)_buffer_$buffered -net_name $::env(ECO_PREFIX)_buffer_net_$buffered
    # insert_buffer names a buffer for a single load its own way, so find it
    foreach inst [$block getInsts] {
      if {![dict exists $start_status [$inst getName]] && [lsearch -exact $eco_new_insts $inst] < 0} {
        lappend eco_new_insts $inst
        note [format "  buffer %s for %d patch pins %.0f um from the driver of %s" [$inst getName] [llength $pins] \
          $distance [$net($name) getName]]
      }
    }
    lappend eco_touched_nets $net($name)
    incr buffered
  }
}
note "routed nets buffered for the patch: $buffered"
legalize_new

# Repair on the patch only: every start cell and net is held, so repair can
# size the new cells and buffer their nets, and never resize or move a start
# cell, which the frozen placement forbids.
set new_nets {}
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set each_net [$iterm getNet]
    if {$each_net ne "NULL" && [lsearch -exact $new_nets $each_net] < 0 && [$each_net getSigType] eq "SIGNAL"} {
      lappend new_nets $each_net
    }
  }
}
set_dont_touch [get_cells *]
set patch_cells [get_cells [lmap inst $eco_new_insts {$inst getName}]]
unset_dont_touch $patch_cells
set_dont_touch [get_nets *]
set patch_net_names {}
foreach each_net $new_nets {
  if {[string match "$::env(ECO_PREFIX)_*" [$each_net getName]]} {
    lappend patch_net_names [$each_net getName]
  }
}
unset_dont_touch [get_nets $patch_net_names]


# A fresh session holds the guides but no global routes, so repair reads
# placement estimates; the routed block is judged after extraction.
estimate_parasitics -placement
timing_note "patched, placement estimates"
# Repair slew 20% inside the sign-off's 320 ps, not the flow's 240 ps, so
# that only nets that the patch made slow take buffers.
source $::env(FLOW_SCRIPTS)/repair_limits.tcl
set_max_transition 320 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_gate_cloning
repair_timing -hold -hold_margin 15 -skip_gate_cloning
legalize_new
note "repair legalised; start cells moved: [moved_start_cells]"
estimate_parasitics -placement
timing_note "repaired, placement estimates"

# list what repair added
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $eco_new_insts $inst] < 0} {
    lappend repair_insts $inst
  }
}
note "cells added by repair: [llength $repair_insts]"
foreach inst $repair_insts {
  note "  [$inst getName] [[$inst getMaster] getName]"
}

# Reroute every net whose pins changed: the patch's nets, the routed nets
# that it reads or that lost a load, and the nets of removed gates.
set reroute {}
foreach each_net [concat $eco_touched_nets] {
  if {[lsearch -exact $reroute $each_net] < 0} {
    lappend reroute $each_net
  }
}
foreach inst [concat $eco_new_insts $repair_insts] {
  foreach iterm [$inst getITerms] {
    set each_net [$iterm getNet]
    if {$each_net ne "NULL" && [$each_net getSigType] eq "SIGNAL" && [lsearch -exact $reroute $each_net] < 0} {
      lappend reroute $each_net
    }
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set destroyed 0
set emptied 0
foreach each_net $reroute {
  if {[llength [$each_net getITerms]] == 0 && [llength [$each_net getBTerms]] == 0} {
    odb::dbNet_destroy $each_net
    incr emptied
    continue
  }
  set wire [$each_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "nets to reroute: [expr {[llength $reroute] - $emptied}] ($destroyed had wires); nets removed with their gates: $emptied"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
note [format "global route ended at %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# one detailed route over the changed nets
set route_started [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -save_guide_updates -verbose 1
note [format "detailed route took %.1f min" [expr {([clock seconds] - $route_started) / 60.0}]]
check_placement
global_connect
write_db $::env(OUT_ODB)
note [format "ECO session took %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $report
