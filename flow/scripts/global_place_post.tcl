# Scan stitching and placement checks

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# driver of a net: an output pin, or an input port as "port NAME"
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# the single data input of a buffer, inverter or clock gate, else NULL
proc scan_pass_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# trace a net back through buffers, inverters and clock gates
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set iterm [lindex $driver 1]
    set input [scan_pass_input [$iterm getInst]]
    if {$input eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return {}
}

# collect the scan flops and their clock ports
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port" || [lindex $source 1] ni {clk svc_clk}} {
    error "scan: clock of [$inst getName] does not come from clk or svc_clk"
  }
  dict set domain $inst [lindex $source 1]
  lappend flops $inst
}
puts "scan: [llength $flops] flops to stitch"

# Find each flop that captures from the other domain or a reset port: the
# first stage of a synchroniser, or a register of held data. The flop that it
# feeds in its own domain follows it in the chain, and no chain ends on it.
set second_stage [dict create]
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port"} {
    if {[lindex $source 1] ni {rst_n svc_rst_n}} {
      continue
    }
  } elseif {[lindex $source 0] eq "pin"} {
    set from [[lindex $source 1] getInst]
    if {![dict exists $domain $from] || [dict get $domain $from] eq [dict get $domain $inst]} {
      continue
    }
  } else {
    continue
  }
  dict set second_stage $inst {}
}
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "pin"} {
    set from [[lindex $source 1] getInst]
    if {[dict exists $second_stage $from] && [dict get $domain $from] eq [dict get $domain $inst]} {
      dict set second_stage $from $inst
    }
  }
}
puts "scan: [dict size $second_stage] flops capture from the other domain or a reset port"

# Order each domain's flops along vertical strips, up one strip and down the
# next, so that neighbours in a chain are close.
proc scan_serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Group a first stage with its second stage so that the pair stays together.
proc scan_units {order second_stage} {
  set paired [dict create]
  dict for {first second} $second_stage {
    if {$second ne ""} {
      dict set paired $second 1
    }
  }
  set units {}
  foreach inst $order {
    if {[dict exists $paired $inst]} {
      continue
    }
    if {[dict exists $second_stage $inst] && [dict get $second_stage $inst] ne ""} {
      lappend units [list $inst [dict get $second_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

set strip [expr {10 * [$block getDbUnitsPerMicron]}]
set core_flops {}
set service_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_flops $inst
  } else {
    lappend service_flops $inst
  }
}
set core_units [scan_units [scan_serpentine $core_flops $strip] $second_stage]
set service_units [scan_units [scan_serpentine $service_flops $strip] $second_stage]

# chain lengths differ by at most one flop; chain 0 ends on the service domain
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set core_room [expr {[lindex $lengths 0] - [llength $service_flops]}]
if {$core_room < 1} {
  error "scan: [llength $service_flops] service-domain flops do not fit in one chain"
}
lset lengths 0 $core_room

# Fill the chains from the core units in order. A pair that would straddle
# the end of a chain swaps places with the next single flop.
set chains {}
set members {}
set index 0
while {$index < [llength $core_units] && [llength $chains] < $chain_count} {
  set unit [lindex $core_units $index]
  set room [expr {[lindex $lengths [llength $chains]] - [llength $members]}]
  if {[llength $unit] > $room} {
    set swap [expr {$index + 1}]
    while {$swap < [llength $core_units] && [llength [lindex $core_units $swap]] != 1} {
      incr swap
    }
    if {$swap >= [llength $core_units]} {
      error "scan: no single flop left to close a chain"
    }
    set single [lindex $core_units $swap]
    lset core_units $swap $unit
    lset core_units $index $single
    set unit $single
  }
  lappend members {*}$unit
  incr index
  if {[llength $members] == [lindex $lengths [llength $chains]]} {
    lappend chains $members
    set members {}
  }
}
if {[llength $chains] != $chain_count || $index != [llength $core_units]} {
  error "scan: the core flops do not fill $chain_count chains"
}
set service_order {}
foreach unit $service_units {
  lappend service_order {*}$unit
}

# Close every chain on a flop that captures nothing from the other domain,
# by moving the last such flop of the chain to its end.
proc scan_close {order second_stage} {
  if {![dict exists $second_stage [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set before [lindex $order [expr {$index - 1}]]
    if {![dict exists $second_stage $inst] && !($index > 0 && [dict exists $second_stage $before] && [dict get $second_stage $before] eq $inst)} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a chain captures from the other domain"
}
set chains [lmap chain $chains {scan_close $chain $second_stage}]
set service_order [scan_close $service_order $second_stage]

# head net of a chain: the scan input port, after its port buffer if any
proc scan_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

# Hand the scan output port, with its port buffer if any, from its tie cell
# to the chain's last net.
proc scan_tail {block chain last_net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  while 1 {
    set driver [scan_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      error "scan: scan_out\[$chain\] is not driven by a tie cell"
    }
    set inst [[lindex $driver 1] getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      break
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $last_net
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $last_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# connect one flop's scan input
proc scan_link {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  set net [scan_head $block $chain]
  set position 0
  foreach inst $elements {
    scan_link $inst $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain $position [$inst getName] [dict get $domain $inst]"
    incr position
  }

  # Close chain 0 through a DLLx1 lockup latch on the last core flop's clock,
  # then the service-domain flops, so that a late svc_clk cannot take a bit twice.
  if {$chain == 0} {
    set last [lindex $elements end]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_0]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_0_q]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    puts $report "$chain $position scan_lockup_0 latch"
    incr position
    foreach inst $service_order {
      scan_link $inst $net
      set net [[$inst findITerm QN] getNet]
      puts $report "$chain $position [$inst getName] [dict get $domain $inst]"
      incr position
    }
  }
  scan_tail $block $chain $net
}
close $report

# Give every scan port a buffer of its own, as buffer_ports gives the other
# ports. It skipped scan_in, which had no load before stitching, and the
# scan_out ports whose tie cell carried no buffer.
proc scan_port_buffer {block db port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      return 0
    }
  }
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return 1
}
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr port_buffers [scan_port_buffer $block $db "scan_in\[$chain\]"]
  incr port_buffers [scan_port_buffer $block $db "scan_out\[$chain\]"]
}
puts "scan: $port_buffers scan ports given a port buffer"
puts "scan: stitched [llength $flops] flops into $chain_count chains, lengths [lmap c $chains {llength $c}] plus [llength $service_order] service-domain flops behind the lockup latch in chain 0"

# hold every port buffer beside its pin
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# fail on an unconstrained endpoint or an illegal macro
estimate_parasitics -placement
flow_check_endpoints
flow_check_macros
