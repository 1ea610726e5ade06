# Cell flavour swaps for clock skew, setup, hold and slew

# Worst setup slack at the outputs of the registers whose clock pins are given
proc launch_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Leaf buffers whose registers are early move one flavour slower (SL to L
# to R, about 4 and 10 ps a stage at SS), and the clock cells ahead of late
# registers move to SLVT. Only cell masters change, so the routed wires and
# their extraction stay valid and every step is timed exactly.
# A later clock costs the paths that its registers launch. A leaf slows only
# where those paths keep TOP_ECO_LAUNCH_SLACK ps at SS: the slices are timed
# here from their views, and flat timing of top-route-4 read a path into a
# slice 17.5 ps worse (-71.7 against the -54.2 ps here) after the loader's
# fill registers were slowed without this check.
proc tune_clock_flavours {rounds} {
  set slower [dict create SL L L R]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_spread] mean
    set groups [dict create]
    set leaf_pins [dict create]
    foreach pin $::sinks {
      set leaf [driver_of $pin]
      if {$leaf eq "NULL"} {
        continue
      }
      dict lappend groups $leaf [sta::pin_property $pin arrival_max_rise]
      dict lappend leaf_pins $leaf $pin
    }
    # Every query comes before the round's first swap, and the timer
    # updates in full after the swaps: with slack queries and swaps
    # interleaved, the worst slack read -2,865.6 ps on top-route-3's routed
    # database, where it read -207.3 ps before the tuning and the same swaps
    # without slack queries gave -128.9 ps.
    set kept 0
    set slow_leaves {}
    set late_leaves {}
    dict for {leaf arrivals} $groups {
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      lassign [flavour_of [[$leaf getMaster] getName]] base flavour
      if {$earliest < $mean - $::skew_target && $latest < $mean + $::skew_target - 12.0
          && [string match BUF* $base] && [dict exists $slower $flavour]} {
        if {[launch_slack [dict get $leaf_pins $leaf]] < $::env(TOP_ECO_LAUNCH_SLACK)} {
          incr kept
        } else {
          lappend slow_leaves [list $leaf [dict get $slower $flavour]]
        }
      } elseif {$latest > $mean + $::skew_target} {
        lappend late_leaves $leaf
      }
    }
    set swapped 0
    foreach entry $slow_leaves {
      incr swapped [swap_flavour {*}$entry]
    }
    set visited [dict create]
    foreach leaf $late_leaves {
      set inst $leaf
      while {$inst ne "NULL" && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        lassign [flavour_of [[$inst getMaster] getName]] base flavour
        if {$flavour ne "" && $flavour ne "SL"} {
          incr swapped [swap_flavour $inst SL]
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
          break
        }
        set driver [[$input getNet] getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      }
    }
    incr total $swapped
    sta::find_timing -full_update
    lassign [clock_spread] mean low high outside
    utl::info FLW 958 [format "route_eco: clock round %d, %d cells swapped, %d early leaves kept for setup, registers %.1f to %.1f ps around %.1f, %d over %.1f ps" \
      $round $swapped $kept $low $high $mean $outside $::skew_limit]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Setup repair by the resizer on a routed database opened in a fresh session
# crashes this OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet from a
# cell swap). Cells on failing paths move to SLVT instead, which has the same
# footprint, so nothing is placed or routed again for them.
proc swap_setup_paths {hold_floor} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $candidates [$inst getName]] || [[$inst getMaster] isBlock]
          || [is_clock_cell $inst]} {
        continue
      }
      lassign [flavour_of [[$inst getMaster] getName]] base flavour
      if {$flavour eq "L" || $flavour eq "R"} {
        dict set candidates [$inst getName] [list $inst $name]
      }
    }
  }
  # a faster cell must not open a hold miss
  set chosen {}
  dict for {key entry} $candidates {
    lassign $entry inst name
    set hold [get_property [get_pins $name] slack_min]
    if {![string is double -strict $hold] || $hold > $hold_floor} {
      lappend chosen $inst
    }
  }
  set swapped 0
  foreach inst $chosen {
    incr swapped [swap_flavour $inst SL]
  }
  return $swapped
}

proc repair_setup_by_flavour {rounds hold_floor} {
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup >= 0} {
      break
    }
    set swapped [swap_setup_paths $hold_floor]
    utl::info FLW 955 [format "route_eco: setup %.1f ps, %d cells to SLVT" $setup $swapped]
    if {$swapped == 0} {
      break
    }
  }
}

# Hold misses left after routing: data cells on the path move one flavour
# slower where the pin keeps 60 ps of setup slack. The paths are read in
# full before any swap, because a swap frees the timer's paths. Paths under
# the margin count as misses: top-route-5 ended this stage at +0.1 ps of
# hold, and signoff read -4.7 ps at FF on an input port's path.
proc swap_hold_paths {margin} {
  set slower [dict create SL L L R]
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $candidates [$inst getName]] || [[$inst getMaster] isBlock]
          || [is_clock_cell $inst]} {
        continue
      }
      lassign [flavour_of [[$inst getMaster] getName]] base flavour
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $base] || ![dict exists $slower $flavour]} {
        continue
      }
      dict set candidates [$inst getName] [list $inst $name [dict get $slower $flavour]]
    }
  }
  set chosen {}
  dict for {key entry} $candidates {
    lassign $entry inst name flavour
    set slack [get_property [get_pins $name] slack_max]
    if {[string is double -strict $slack] && $slack > 60.0} {
      lappend chosen [list $inst $flavour]
    }
  }
  set swapped 0
  foreach entry $chosen {
    incr swapped [swap_flavour {*}$entry]
  }
  return $swapped
}

proc repair_hold_by_flavour {rounds margin} {
  for {set round 0} {$round < $rounds} {incr round} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold >= $margin} {
      break
    }
    set swapped [swap_hold_paths $margin]
    utl::info FLW 959 [format "route_eco: hold %.1f ps, %d cells one flavour slower" $hold $swapped]
    if {$swapped == 0} {
      break
    }
  }
}

# Slew misses left after routing: the driver of each pin over its limit
# moves to SLVT where its output keeps TOP_ECO_SLEW_HOLD_FLOOR ps of hold.
# In top-route-5 the three misses at sign-off (342 ps against 320 ps) sat on
# the net of an HB delay cell that the hold repair after global routing had
# put on a long wire. The pins come from the timer's report of violators.
proc repair_slew_by_flavour {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set inst [driver_of $pin]
    if {$inst eq "NULL"} {
      continue
    }
    dict set drivers [$inst getName] $inst
  }
  set chosen {}
  dict for {name inst} $drivers {
    lassign [flavour_of [[$inst getMaster] getName]] base flavour
    if {$flavour eq "" || $flavour eq "SL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set hold 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $output slack_min]
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
    }
    if {$hold > $::env(TOP_ECO_SLEW_HOLD_FLOOR)} {
      lappend chosen $inst
    }
  }
  set swapped 0
  foreach inst $chosen {
    incr swapped [swap_flavour $inst SL]
  }
  sta::find_timing -full_update
  utl::info FLW 963 [format "route_eco: %d slew drivers, %d moved to SLVT, %d slew misses left" \
    [dict size $drivers] $swapped [sta::max_slew_violation_count]]
}

# Flavour-only touch-up on the extracted wires
proc touch_up {label} {
  tune_clock_flavours 4
  repair_hold_by_flavour 4 $::env(HOLD_SLACK_MARGIN)
  repair_slew_by_flavour
  repair_setup_by_flavour 4 15.0
  report_state $label
  corner_spread $label
}
