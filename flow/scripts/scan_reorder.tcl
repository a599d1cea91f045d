# Scan chain reordering along the clock tree

# Reorder the core flops of each chain so that flops on one leaf of the
# clock tree follow each other. Stitched by location only, one scan link in
# three crossed between leaves, and each such link needed hold buffers for
# the skew between them. The members of each chain stay the same.
set block [ord::get_db_block]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt
set reordered_report $::env(REPORTS_DIR)/scan_chains_cts.txt

# read the chains as stitched after global placement
set chains [dict create]
set stream [open $chain_report]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # split on blanks, because instance names hold escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]} {
    error "scan reorder: unparsed line in $chain_report: $line"
  }
  lassign $fields chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $stream
if {[dict size $chains] != 8} {
  error "scan reorder: [dict size $chains] chains in $chain_report, 8 expected"
}

# the instance whose output reaches a net through buffers and inverters
proc scan_reorder_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Group each flop with the flops that follow it and capture from it, so that
# a synchroniser's stages stay together and in order.
proc scan_reorder_units {block names} {
  set units {}
  set unit {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$unit ne "" && [scan_reorder_source [[$inst findITerm D] getNet]] eq [$block findInst [lindex $unit end]]} {
      lappend unit $name
      continue
    }
    if {$unit ne ""} {
      lappend units $unit
    }
    set unit [list $name]
  }
  lappend units $unit
  return $units
}

# Order the leaves by the mean stitched position of their flops and keep the
# stitched order within a leaf. The last unit stays last, because stitching
# chose it to close the chain.
proc scan_reorder_chain {block units} {
  set closing [lindex $units end]
  set leaves [dict create]
  set index 0
  foreach unit [lrange $units 0 end-1] {
    set leaf [[[[$block findInst [lindex $unit 0]] findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $index $unit]
    incr index
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach entry [lindex $item 1] {
      lappend order {*}[lindex $entry 1]
    }
  }
  lappend order {*}$closing
  return [list $order [dict size $leaves]]
}

# count the links between flops on different clock nets
proc scan_reorder_crossings {block names} {
  set count 0
  set previous ""
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr count
    }
    set previous $net
  }
  return $count
}

# restitch
set before 0
set after 0
set report [open $reordered_report w]
puts $report "# chain position instance clock"
dict for {chain entries} $chains {
  set core {}
  set rest {}
  foreach entry $entries {
    if {[lindex $entry 1] eq "clk" && $rest eq ""} {
      lappend core [lindex $entry 0]
    } else {
      lappend rest $entry
    }
  }

  # the net that feeds the chain and the pin that takes its last core flop
  set first [$block findInst [lindex $core 0]]
  set head [[$first findITerm SI] getNet]
  set last_net [[[$block findInst [lindex $core end]] findITerm QN] getNet]
  if {$rest ne ""} {
    set tail [[$block findInst [lindex $rest 0 0]] findITerm D]
  } else {
    # walk back from the scan output through its buffers
    set tail NULL
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL" && $net ne $last_net} {
      set input NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set tail $input
      set net [$input getNet]
    }
  }
  if {$tail eq "NULL" || [$tail getNet] ne $last_net} {
    error "scan reorder: chain $chain has no tail on its last flop's output"
  }

  lassign [scan_reorder_chain $block [scan_reorder_units $block $core]] order leaves
  if {[lsort $order] ne [lsort $core]} {
    error "scan reorder: chain $chain lost or gained flops"
  }
  incr before [scan_reorder_crossings $block $core]
  incr after [scan_reorder_crossings $block $order]

  set net $head
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain $position $name clk"
    incr position
  }
  $tail disconnect
  $tail connect $net
  foreach entry $rest {
    puts $report "$chain $position [lindex $entry 0] [lindex $entry 1]"
    incr position
  }
}
close $report
puts "scan reorder: links between clock nets $before before, $after after"
