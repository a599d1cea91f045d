# Timing and abstract views of the routed block

foreach name {ODB SPEF LIBS SDC CORNER VIEWS REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set corner $::env(CORNER)
set lib_file $::env(VIEWS)/talsi_rcu_$corner.lib

# read the routed block at one corner
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Leave scan_en free, as the flow does, so that the model keeps its arcs to
# the scan multiplexers. Held at 0, the port would have none.
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC)

# Take the input drive off, because the timing model would count the
# driving cell into every input arc and the integrator's netlist drives
# the ports itself.
set_drive 0 [all_inputs]

# Leave the source latency out, so the model holds the tree's insertion only.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The timer keeps each net's reduced parasitics from its first arrival, so
# a load set later reaches some nets only. Read the parasitics again after
# every change of load.
proc output_load {load} {
  set_load $load [all_outputs]
  read_spef $::env(SPEF)
  sta::find_timing_cmd 0
}

# Latest and earliest arrival and the slew at each output, by edge.
proc output_arrivals {ports} {
  set arrivals {}
  foreach port $ports {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path ne "NULL"} {
          dict set arrivals [get_name $port] $edge $side [sta::time_sta_ui [$path arrival]]
        }
      }
      dict set arrivals [get_name $port] $edge slew [sta::time_sta_ui [$vertex slew $edge max]]
    }
  }
  return $arrivals
}

# write the Liberty model of this corner, without output load
set outputs [get_ports -filter "direction == output" *]
set sdc_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex $outputs 0] max]]
output_load 0
write_timing_model -library_name talsi_rcu_$corner $lib_file
set model_file [open $lib_file r]
set text [read $model_file]
close $model_file

# write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/talsi_rcu.lef
  puts "views: wrote $::env(VIEWS)/talsi_rcu.lef"
}

# Setup and hold figures of the netlist at one input port, by clock: the
# data delay, less the capture clock's delay, plus the register's own
# check, worst over every path from the port. The model keeps these.
proc input_figures {port} {
  set figures {}
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock_delay [$end target_clk_delay]
      set figure [sta::time_sta_ui [expr {$side eq "max" ? $data - $clock_delay : $clock_delay - $data}]]
      set figure [expr {$figure + [sta::time_sta_ui [$end margin]]}]
      set key [list [get_name [$end target_clk]] $check]
      if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
        dict set figures $key $figure
      }
    }
  }
  return $figures
}

# Measure the inputs with the derates and without them, as the model is
# made. The clocks are asynchronous, so every search warns that they share
# no period.
suppress_message STA 1010
set inputs [get_ports -filter "direction == input" {req_* rsp_* reg_*}]
set derated {}
set plain {}
foreach port $inputs {
  dict set derated [get_name $port] [input_figures $port]
}
unset_timing_derate
foreach port $inputs {
  dict set plain [get_name $port] [input_figures $port]
}

# The model's output tables take the driving cell's delay at the table's
# load alone, which leaves out the block's own wire on each output net.
# Fill them with the arrivals at the port at every load of the tables.
set loads {}
foreach index [regexp -all -inline {index_1\("[^"]+"\)} $text] {
  foreach value [split [string trim [string range $index 8 end-1] {"}] ,] {
    lappend loads [format %.5f $value]
  }
}
set loads [lsort -real -unique $loads]
set sweep {}
foreach load [concat $loads $sdc_load] {
  puts "views: arrivals at the outputs with $load fF"
  output_load $load
  dict set sweep [format %.5f $load] [output_arrivals $outputs]
}
set tables {cell_rise {rise max} cell_fall {fall max} rise_transition {rise slew} fall_transition {fall slew}}
set measured [dict get $sweep [lindex $loads 0]]
set lines {}
set pin ""
set table ""
foreach line [split $text \n] {
  set trimmed [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $trimmed -> pin]} {
  } elseif {[regexp {^(\w+)\(.*\{$} $trimmed -> table]} {
  } elseif {[regexp {^index_1\("([^"]+)"\)} $trimmed -> index]} {
  } elseif {[string match values(* $trimmed] && [dict exists $tables $table] && [dict exists $measured $pin]} {
    lassign [dict get $tables $table] edge side
    set values [lmap load [split $index ,] { format %.5f [dict get $sweep [format %.5f $load] $pin $edge $side] }]
    set line [regsub {values\("[^"]+"\)} $line "values(\"[join $values ,]\")"]
  }
  lappend lines $line
}
set text [join $lines \n]

# The model writes the supply ports as plain input pins, which a netlist
# would have to drive. Give them as supply pins instead.
set block [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  }
}
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set maps ""
dict for {name type} $supplies {
  append maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0}]);\n"
  set supply_pin "pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $supply_pin $text] < 0} {
    error "views: the model has no plain pin $name to turn into a supply pin"
  }
  set text [string map [list $supply_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"] $text]
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text
set model_file [open $lib_file w]
puts -nonewline $model_file $text
close $model_file
puts "views: wrote $lib_file"

# read the model back: timing groups by pin, related clock and type
set model {}
set pin ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
    dict set model $pin {}
  } elseif {[string match timing()* $line]} {
    set related ""
  } elseif {[regexp {^related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^timing_type : (\w+)} $line -> type]} {
    dict set model $pin $related $type {}
  } elseif {[regexp {^(\w+)\(.*\{$} $line -> table]} {
    set index {}
  } elseif {[regexp {^index_1\("([^"]+)"\)} $line -> index]} {
  } elseif {[regexp {^values\("([^"]+)"\)} $line -> values] && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
    dict set model $pin $related $type $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
}

# Check that every signal port has arcs or checks in the model, and every
# supply port is a supply pin.
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $supplies $name]} {
    if {![regexp "pg_pin\\(\"$name\"\\)" $text]} {
      lappend failures "$name is no supply pin"
    }
  } elseif {![dict exists $model $name]} {
    lappend failures "$name is missing"
  } elseif {![dict size [dict get $model $name]]} {
    lappend failures "$name has no arcs or checks"
  }
}
puts "views: [llength [$block getBTerms]] ports in the model, [llength $failures] without arcs or checks"

# Value of a model table at one load, by linear interpolation.
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $load} {incr at} {}
  set low [lindex $index $at-1]
  set high [lindex $index $at]
  set fraction [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $values $at-1] + $fraction * ([lindex $values $at] - [lindex $values $at-1])}]
}

# Compare the model with the netlist at the request, result and register
# ports, both without the derates, which the model leaves out.
set tolerance 3.0
set report [open $::env(REPORTS)/talsi_rcu_${corner}_lib.rpt w]
puts $report [format "%-18s %-8s %-6s %9s %9s %9s %9s" port clock check model netlist differ derated]
set worst_derate 0.0
set compared 0
foreach port $inputs {
  set name [get_name $port]
  dict for {key figure} [dict get $plain $name] {
    lassign $key clock check
    if {![dict exists $model $name $clock ${check}_rising] || ![dict exists $derated $name $key]} {
      lappend failures "$name has no $check check to $clock in the model or with derates"
      continue
    }
    set constraints [dict get $model $name $clock ${check}_rising]
    set modelled [tcl::mathfunc::max [table_value [dict get $constraints rise_constraint] 0] [table_value [dict get $constraints fall_constraint] 0]]
    set difference [expr {$modelled - $figure}]
    set with_derates [dict get $derated $name $key]
    set worst_derate [expr {max($worst_derate, $with_derates - $figure)}]
    puts $report [format "%-18s %-8s %-6s %9.2f %9.2f %9.2f %9.2f" $name $clock $check $modelled $figure $difference $with_derates]
    if {abs($difference) > $tolerance} {
      lappend failures "$name $check to $clock: model $modelled ps, netlist $figure ps"
    }
    incr compared
  }
}

# Compare each output's latest arrival at the constraints' load with the
# model there. The model has no earliest arrival, so that gap is reported.
set arrivals [dict get $sweep [format %.5f $sdc_load]]
set worst_early 0.0
puts $report [format "%-18s %-8s %-6s %9s %9s %9s %9s" port clock edge model netlist differ earliest]
foreach port [get_ports -filter "direction == output" {req_* rsp_* reg_*}] {
  set name [get_name $port]
  foreach edge {rise fall} {
    set modelled ""
    dict for {clock groups} [dict get $model $name] {
      if {[dict exists $groups rising_edge cell_$edge]} {
        set modelled [table_value [dict get $groups rising_edge cell_$edge] $sdc_load]
        set model_clock $clock
      }
    }
    if {$modelled eq "" || ![dict exists $arrivals $name $edge max]} {
      lappend failures "$name has no $edge arc in the model or no arrival in the netlist"
      continue
    }
    set figure [dict get $arrivals $name $edge max]
    set difference [expr {$modelled - $figure}]
    set earliest [dict get $arrivals $name $edge min]
    set worst_early [expr {max($worst_early, $figure - $earliest)}]
    puts $report [format "%-18s %-8s %-6s %9.2f %9.2f %9.2f %9.2f" $name $model_clock $edge $modelled $figure $difference $earliest]
    if {abs($difference) > $tolerance} {
      lappend failures "$name $edge from $model_clock: model $modelled ps, netlist $figure ps"
    }
    incr compared
  }
}
close $report

# write what the model leaves out
set notes [open $::env(VIEWS)/talsi_rcu_${corner}_notes.txt w]
puts $notes "Timing model talsi_rcu_$corner.lib"
puts $notes ""
puts $notes "Written by flow/scripts/write_views.tcl from the routed block with its own parasitics,"
puts $notes "in the functional mode with scan_en left free and no input drive. It holds setup and"
puts $notes "hold checks at the inputs, clock-to-output arcs at the outputs, filled from the block's"
puts $notes "arrivals at each load of the tables, and the clock insertion delay. It leaves out:"
puts $notes "- on-chip variation: the derates are off while the model is made, and with them the"
puts $notes [format "  setup and hold figures at the inputs grow by up to %.1f ps at this corner;" $worst_derate]
puts $notes "- earliest arrivals: each output arc holds the latest arrival, and the earliest one"
puts $notes [format "  comes up to %.1f ps sooner at %.1f fF, which counts against hold at the receiver;" $worst_early $sdc_load]
puts $notes "- the SRAM's own corners: fakeram_256x128 has a typical view only, so every path"
puts $notes "  through an SRAM is an estimate at this corner;"
puts $notes "- the paths inside the block, and power."
close $notes

if {[llength $failures]} {
  puts "views: FAIL, talsi_rcu_$corner.lib"
  foreach failure $failures {
    puts "views:   $failure"
  }
  exit 1
}
puts [format "views: talsi_rcu_$corner.lib agrees with the netlist at %d port figures within %.1f ps" $compared $tolerance]
