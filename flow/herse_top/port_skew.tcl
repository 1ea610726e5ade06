# Port registers outside the clock window after the post-route stage
# Sourced by route_mend.tcl, after hold_buffers.tcl, on the post-route
# stage's last extraction.
#
# The port budgets keep each register at a port within 5% of the period
# (45.45 ps) of the mean clock arrival of those registers, at every corner.
# top-route-8 left the command address registers 0 to 3 of slice 3 in the
# state access late by up to 21.8 ps at FF. They stand west of their clock
# gate, but their branch first runs about 100 um east and back through two
# more buffer stages.
#
# Registers later than the window less TOP_MEND_SKEW_CATCH_PS count as late.
# The plan feeds the first buffer of such a branch from a net higher up the
# same branch, so that buffer stages are bypassed. A candidate stands only
# where its new wire is no longer than the wire that it replaces: the new
# wire's delay is estimated from that wire's delay per um. Of the
# candidates that bring every register under the fed buffer inside the
# window less TOP_MEND_SKEW_MARGIN_PS at SS and FF, the one that covers the
# most late registers and bypasses the fewest stages is taken.
#
# Before the edit, while the extraction still holds, the plan settles what
# the earlier clock costs:
# - setup at the moved registers' inputs under the floor: a delay cell (HB)
#   that drives only that pin comes out where hold allows, or else the data
#   cells of the pin's worst path move to SLVT, where the worst hold of the
#   design does not get worse;
# - hold on the paths that the moved registers launch: the endpoints get
#   delay cells for the shift (add_hold_buffers with per-pin targets).
# The edit changes wires, so the result is judged on the next extraction.

proc skew_sinks {} {
  set pins {}
  foreach pin [sta::all_registers -clock clk_core -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference] || [string match fakeram* $reference] || $reference eq "herse_slice"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# late and early arrival without the flow's derates (1.05 and 0.95)
proc skew_arrival {pin} {
  return [list [expr {[sta::pin_property $pin arrival_max_rise] / 1.05}] \
    [expr {[sta::pin_property $pin arrival_min_rise] / 0.95}]]
}

proc skew_iterm_arrival {iterm} {
  return [skew_arrival [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]]
}

proc skew_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc skew_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc skew_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# the buffers on a register's clock path, from its leaf up to the first
# cell that is no buffer (a clock gate, or the root's pad)
proc skew_chain {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return $chain
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set input [skew_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return $chain
}

proc skew_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc skew_pin_slack {name kind} {
  set slack [get_property [get_pins $name] slack_$kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# data and scan inputs of a register, as sta pin names
proc skew_data_pins {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {D SI} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $names
}

# first score before second: more late registers covered, then fewer stages
# bypassed, then the smaller shift
proc skew_better {first second} {
  foreach a $first b $second {
    if {$a > $b} {
      return 1
    }
    if {$a < $b} {
      return 0
    }
  }
  return 0
}

# The plan, as a dict: feed (the buffer whose input moves), net (its new
# input net), old (its old input net), shift (late and early, ps), members
# (clock pins under the fed buffer), removals (delay cells to take out),
# swapped (cells moved to SLVT) and extra (hold targets to add, by pin).
# An empty dict when nothing is late or no candidate serves.
proc plan_port_skew {limit catch margin setup_floor hold_target} {
  set sinks [skew_sinks]
  set arrivals [dict create]
  set late_sum 0.0
  set early_sum 0.0
  foreach pin $sinks {
    set value [skew_arrival $pin]
    dict set arrivals $pin $value
    set late_sum [expr {$late_sum + [lindex $value 0]}]
    set early_sum [expr {$early_sum + [lindex $value 1]}]
  }
  set count [llength $sinks]
  set mean_late [expr {$late_sum / $count}]
  set mean_early [expr {$early_sum / $count}]
  set window [expr {$limit - $margin}]
  set reach [expr {$limit - $catch}]

  set offenders {}
  foreach pin $sinks {
    lassign [dict get $arrivals $pin] late early
    if {$late - $mean_late > $reach || $early - $mean_early > $reach} {
      lappend offenders $pin
      utl::info FLW 980 [format "port_skew: %s at %+.1f ps (SS) and %+.1f ps (FF) from the mean" \
        [get_full_name $pin] [expr {$late - $mean_late}] [expr {$early - $mean_early}]]
    }
  }
  utl::info FLW 980 [format "port_skew: %d registers, mean %.1f ps (SS) and %.1f ps (FF), %d later than %.1f ps from it" \
    $count $mean_late $mean_early [llength $offenders] $reach]
  if {[llength $offenders] == 0} {
    return [dict create]
  }

  # the clock pins under each buffer of the offenders' branches
  set under [dict create]
  set chains [dict create]
  foreach pin $sinks {
    set chain [skew_chain $pin]
    dict set chains $pin $chain
    foreach inst $chain {
      dict lappend under [$inst getName] $pin
    }
  }

  set best {}
  foreach pin $offenders {
    set chain [dict get $chains $pin]
    set length [llength $chain]
    for {set j 0} {$j < $length - 1} {incr j} {
      set feed [lindex $chain $j]
      for {set k 1} {$k <= 3 && $j + $k < $length} {incr k} {
        set top [lindex $chain [expr {$j + $k}]]
        set input [skew_input $top]
        set net [$input getNet]
        set driver_iterm [$net getFirstOutput]
        if {$driver_iterm eq "NULL"} {
          continue
        }
        set driver [$driver_iterm getInst]
        set old_distance [skew_distance $driver $top]
        set new_distance [skew_distance $driver $feed]
        if {$old_distance < 10.0 || $new_distance > $old_distance} {
          continue
        }
        lassign [skew_iterm_arrival [skew_input $feed]] feed_late feed_early
        lassign [skew_iterm_arrival $input] top_late top_early
        lassign [skew_iterm_arrival $driver_iterm] driver_late driver_early
        set ratio [expr {$new_distance / $old_distance}]
        set shift_late [expr {$feed_late - $driver_late - ($top_late - $driver_late) * $ratio}]
        set shift_early [expr {$feed_early - $driver_early - ($top_early - $driver_early) * $ratio}]
        if {$shift_late <= 0.0 || $shift_early <= 0.0} {
          continue
        }
        set members [dict get $under [$feed getName]]
        set fits 1
        set covered 0
        foreach member $members {
          lassign [dict get $arrivals $member] late early
          if {abs($late - $shift_late - $mean_late) > $window || abs($early - $shift_early - $mean_early) > $window} {
            set fits 0
            break
          }
          if {[lsearch -exact $offenders $member] >= 0} {
            incr covered
          }
        }
        if {!$fits} {
          continue
        }
        set score [list $covered [expr {-$k}] [expr {-$shift_late}]]
        if {$best eq "" || [skew_better $score [lindex $best 0]]} {
          set best [list $score $feed $net $shift_late $shift_early $members $k $driver]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 981 "port_skew: no bypass brings the late registers inside the window"
    return [dict create]
  }
  lassign $best score feed net shift_late shift_early members k driver
  if {[lindex $score 0] < [llength $offenders]} {
    utl::warn FLW 981 "port_skew: the edit covers [lindex $score 0] of [llength $offenders] late registers"
  }
  set old [[skew_input $feed] getNet]
  utl::info FLW 982 [format "port_skew: %s fed from %s (driven by %s), %d stages bypassed, %d clock pins about %.1f ps (SS) and %.1f ps (FF) earlier, %d late registers covered" \
    [$feed getName] [$net getName] [$driver getName] $k [llength $members] $shift_late $shift_early [lindex $score 0]]

  # setup at the moved registers' inputs
  set member_insts [dict create]
  foreach member $members {
    dict set member_insts [[sta::sta_to_db_inst [$member instance]] getName] 1
  }
  set removals {}
  set short {}
  foreach member $members {
    foreach name [skew_data_pins $member] {
      set setup [skew_pin_slack $name max]
      if {$setup - $shift_late >= $setup_floor} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set source [[$iterm getNet] getFirstOutput]
      set removed 0
      if {$source ne "NULL" && [string match HB* [[[$source getInst] getMaster] getName]]
          && [llength [[$iterm getNet] getITerms]] == 2} {
        set cell [$source getInst]
        lassign [skew_iterm_arrival [$cell findITerm A]] a_late a_early
        lassign [skew_iterm_arrival [$cell findITerm Y]] y_late y_early
        set hold [expr {[skew_pin_slack $name min] + $shift_early - ($y_early - $a_early)}]
        set setup_after [expr {$setup - $shift_late + ($y_late - $a_late)}]
        if {$hold >= $hold_target + 5.0 && $setup_after >= $setup_floor} {
          lappend removals [list $cell $iterm]
          set removed 1
          utl::info FLW 983 [format "port_skew: delay cell %s in front of %s comes out, setup about %.1f ps, hold about %.1f ps" \
            [$cell getName] $name $setup_after $hold]
        }
      }
      if {!$removed} {
        lappend short [list $name [expr {$setup_floor + $shift_late}]]
      }
    }
  }

  # the rest by SLVT on their worst paths, all paths read before any swap
  set swapped {}
  if {[llength $short] > 0} {
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set candidates [dict create]
    foreach entry $short {
      lassign $entry name need
      foreach path_end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
          }
          lassign [skew_flavour [[$inst getMaster] getName]] base flavour
          if {($flavour eq "L" || $flavour eq "R") && ![regexp {^(SDF|DFF|ICG|HB|DHL|DLL)} $base]} {
            dict set candidates [$inst getName] [list $inst $flavour]
          }
        }
      }
    }
    dict for {name entry} $candidates {
      lassign $entry inst flavour
      lassign [skew_flavour [[$inst getMaster] getName]] base
      set master [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        lappend swapped [list $inst $flavour]
      }
    }
    sta::find_timing -full_update
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set missing {}
    foreach entry $short {
      lassign $entry name need
      if {[skew_pin_slack $name max] < $need} {
        lappend missing [format "%s (%.1f of %.1f ps)" $name [skew_pin_slack $name max] $need]
      }
    }
    if {[llength $missing] > 0 || $hold_after < min($hold_before, $hold_target)} {
      foreach entry $swapped {
        lassign $entry inst flavour
        lassign [skew_flavour [[$inst getMaster] getName]] base
        $inst swapMaster [[ord::get_db] findMaster "${base}_ASAP7_75t_$flavour"]
      }
      sta::find_timing -full_update
      utl::warn FLW 981 [format "port_skew: SLVT on %d cells leaves %s and hold at %.1f ps (%.1f before): no edit" \
        [llength $swapped] [join $missing ", "] $hold_after $hold_before]
      return [dict create]
    }
    utl::info FLW 983 [format "port_skew: %d data cells to SLVT for setup at %d pins, worst hold %.1f ps (%.1f before)" \
      [llength $swapped] [llength $short] $hold_after $hold_before]
  }

  # hold on the paths that the moved registers launch
  set extra [dict create]
  foreach member $members {
    foreach path_end [find_timing_paths -path_delay min -from $member -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max [expr {$hold_target + $shift_early}]] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        utl::warn FLW 981 "port_skew: hold at port $name is not mended here"
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $member_insts [$inst getName]]} {
        continue
      }
      if {![dict exists $extra $name] || [dict get $extra $name] < $shift_early} {
        dict set extra $name $shift_early
      }
    }
  }
  foreach {name value} $extra {
    utl::info FLW 983 [format "port_skew: %s launched by a moved register, hold %.1f ps before the edit" \
      $name [skew_pin_slack $name min]]
  }
  return [dict create feed $feed net $net old $old shift [list $shift_late $shift_early] members $members \
    removals $removals swapped $swapped extra $extra]
}

# The edit itself, after the delay cells of add_hold_buffers: the nets whose
# wires must come off
proc apply_port_skew {plan} {
  set block [ord::get_db_block]
  set nets {}
  foreach entry [dict get $plan removals] {
    lassign $entry cell iterm
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $iterm connect $input
    lappend nets [$input getName]
  }
  set feed [dict get $plan feed]
  set old [dict get $plan old]
  set net [dict get $plan net]
  set input [skew_input $feed]
  $input disconnect
  $input connect $net
  lappend nets [$net getName] [$old getName]
  # a bypassed buffer left without loads goes, up the branch
  while {1} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$old getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set up [[skew_input $inst] getNet]
    utl::info FLW 984 "port_skew: [$inst getName] has no loads left and goes"
    odb::dbInst_destroy $inst
    set nets [lsearch -all -inline -not -exact $nets [$old getName]]
    odb::dbNet_destroy $old
    set old $up
    lappend nets [$old getName]
  }
  utl::info FLW 984 "port_skew: [$feed getName] now on [$net getName], [llength [dict get $plan removals]] delay cells out"
  return [lsort -unique $nets]
}
