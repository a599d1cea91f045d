# Multiplier overflow check

# read the database
foreach name {ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "overflow: FAIL  $name is not set"
    exit 1
  }
}
if {[file isdirectory $::env(REPORT)]} {
  puts "overflow: FAIL  report path $::env(REPORT) is a directory"
  exit 1
}
if {![file isfile $::env(ODB)]} {
  puts "overflow: FAIL  no database at $::env(ODB)"
  exit 1
}
puts "overflow: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# take the flow's region, else the extent of the array cells
set region_box {}
foreach region [$block getRegions] {
  if {[$region getName] eq "multiplier"} {
    foreach box [$region getBoundaries] {
      lappend region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $region_box] > 1} {
  puts "overflow: FAIL  region multiplier has [llength $region_box] boxes, expected one"
  exit 1
}
if {[llength $region_box] == 1} {
  lassign [lindex $region_box 0] left bottom right top
  set origin "region multiplier"
} else {
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach inst [$block getInsts] {
    if {[string match "array/*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  if {$left == inf} {
    puts "overflow: FAIL  neither region multiplier nor a placed array/ cell in the database"
    exit 1
  }
  set origin "extent of the array/ cells"
}
set area_text [format "(%.3f, %.3f) - (%.3f, %.3f) um" \
  [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
  [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
puts "overflow: multiplier area is the $origin, $area_text"

# Route only a database without guides, because a routed database keeps the
# flow's own congestion in its GCell grid and a new route would replace it.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
set report_written 0
if {!$guided} {
  file mkdir [file dirname $::env(REPORT)]
  file delete -force $::env(REPORT)
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

  # The two overrides below exist only to make the check fail on purpose.
  # Every routing layer then keeps a tiny capacity, and fewer repair
  # iterations keep the failing run short.
  if {[info exists ::env(CHECK_LAYER_ADJUSTMENT)]} {
    puts "overflow: layer adjustment overridden to $::env(CHECK_LAYER_ADJUSTMENT)"
    set_global_routing_layer_adjustment \
      $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(CHECK_LAYER_ADJUSTMENT)
  }
  set iterations 50
  if {[info exists ::env(CHECK_CONGESTION_ITERATIONS)]} {
    set iterations $::env(CHECK_CONGESTION_ITERATIONS)
    puts "overflow: congestion iterations overridden to $iterations"
  }

  puts "overflow: global routing"
  global_route -allow_congestion -congestion_iterations $iterations \
    -congestion_report_file $::env(REPORT)
  set report_written 1
} else {
  puts "overflow: database holds a global route, reading its GCell grid"
}

# count overflowing GCells over the area on every routing layer
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  puts "overflow: FAIL  database holds no GCell grid after global routing"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
if {[llength $layers] != 6} {
  puts "overflow: FAIL  expected the routing layers M2 to M7, found [llength $layers]"
  exit 1
}
set die [$block getDieArea]
set grid_inside 0
set grid_total 0
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set cell_left [lindex $grid_x $i]
  set cell_right [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
  set column_inside [expr {$cell_left < $right && $cell_right > $left}]
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set cell_bottom [lindex $grid_y $j]
    set cell_top [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
    set inside [expr {$column_inside && $cell_bottom < $top && $cell_top > $bottom}]
    foreach layer $layers {
      if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
        incr grid_total
        if {$inside} {
          incr grid_inside
        }
      }
    }
  }
}
puts "overflow: GCell grid has $grid_total overflowing GCell layers, $grid_inside of them over the multiplier"

# Read the congestion report. The router writes it only when some GCell
# overflows, so a missing file passes only with a clean grid.
set markers 0
set markers_inside 0
set overflow_inside 0
if {$report_written} {
  if {![file exists $::env(REPORT)]} {
    if {$grid_total > 0} {
      puts "overflow: FAIL  no congestion report at $::env(REPORT) although the grid overflows"
      exit 1
    }
    puts "overflow: router wrote no congestion report, as expected with a clean grid"
  } else {
    if {[catch {open $::env(REPORT) r} channel]} {
      puts "overflow: FAIL  cannot read $::env(REPORT): $channel"
      exit 1
    }
    set line_number 0
    set amount {}
    while {[gets $channel line] >= 0} {
      incr line_number
      if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
        set amount {}
      } elseif {[regexp {^\s+srcs:} $line]} {
      } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)$} $line -> amount]} {
      } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$} \
                  $line -> x1 y1 x2 y2]} {
        if {$amount eq ""} {
          puts "overflow: FAIL  $::env(REPORT) line $line_number has a box without an overflow amount"
          exit 1
        }
        incr markers
        if {$x1 * $dbu < $right && $x2 * $dbu > $left && $y1 * $dbu < $top && $y2 * $dbu > $bottom} {
          incr markers_inside
          incr overflow_inside $amount
        }
        set amount {}
      } else {
        puts "overflow: FAIL  $::env(REPORT) line $line_number not understood: $line"
        exit 1
      }
    }
    close $channel
    if {$markers == 0} {
      puts "overflow: FAIL  $::env(REPORT) holds no overflow marker"
      exit 1
    }
    puts "overflow: report $::env(REPORT) has $markers markers, $markers_inside over the multiplier (overflow $overflow_inside)"
  }
}

# fail on any overflow over the multiplier
if {$markers_inside > 0 || $grid_inside > 0} {
  puts "overflow: FAIL  global-routing overflow over the multiplier, $area_text"
  exit 1
}
puts "overflow: pass, no overflow over the multiplier, $area_text"
