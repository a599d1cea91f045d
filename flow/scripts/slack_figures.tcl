# Worst slack of one mode and corner

# Time as the sign-off does: on-chip variation, with the asynchronous and
# gating checks on.
proc timing_setup {} {
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Return the worst setup and hold slack in ps, over every path and over the
# paths that start or end at a port.
proc slack_figures {} {
  set figures {}
  foreach {side check} {max setup min hold} {
    dict set figures $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    foreach {group points} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set worst ""
      foreach end [find_timing_paths {*}$points -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "slack: no $check path [lindex $points 0] the ports"
      }
      dict set figures ${check}_$group $worst
    }
  }

  # the worst slack through each port, which every port delay moves
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach {side check} {max setup min hold} {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if {$path ne "NULL"} {
        dict set figures $check/[get_full_name $port] [sta::time_sta_ui [$path slack]]
      }
    }
  }
  return $figures
}
