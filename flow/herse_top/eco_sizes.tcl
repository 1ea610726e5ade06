# Larger drives on setup paths and slew drivers

proc drive_of {master} {
  if {[regexp {^(.+?)x(p\d+|\d+p\d+|\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive fast flavour]} {
    return [list $base [expr {[string map {p .} $drive] + 0.0}] $flavour]
  }
  return {}
}

proc is_dont_use {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc larger_master {master} {
  lassign [drive_of $master] base drive flavour
  if {$base eq ""} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      lassign [drive_of $name] other_base other_drive other_flavour
      if {$other_base eq $base && $other_flavour eq $flavour && $other_drive > $drive
          && $other_drive < $best_drive && ![is_dont_use $name]} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc output_hold {inst} {
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta_pin $iterm] slack_min]
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
    }
  }
  return $hold
}

proc output_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta_pin $iterm]
      foreach property {slew_max_rise slew_max_fall} {
        set value [sta::pin_property $pin $property]
        if {[string is double -strict $value] && $value > $slew} {
          set slew $value
        }
      }
    }
  }
  return $slew
}

proc slew_drivers {} {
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
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

# the cells sized here are swapped again for the global router (route_eco.tcl)
set ::sized_cells {}
if {$::env(TOP_ECO_RESIZE)} {
  # Each round sizes up one cell a failing path, the one with the slowest
  # output edge past TOP_ECO_SIZE_SLEW_PS, and a round that leaves the worst
  # slack lower is undone. On top-route-6, sizing every cell of the failing
  # paths at once took setup from -14.7 to -43.2 ps, while the slowest cell
  # alone (an inverter with 188 ps at the clock gate's enable) took the worst
  # path to +4.6 ps.
  for {set round 0} {$round < 6} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup >= $::env(TOP_ECO_SETUP_TARGET_PS)} {
      break
    }
    # the paths are read in full first, since a slack query can free them
    set path_cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(TOP_ECO_SETUP_TARGET_PS)] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![is_clock_cell $inst]
            && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
          lappend cells $inst
        }
      }
      lappend path_cells $cells
    }
    set candidates [dict create]
    foreach cells $path_cells {
      set slowest ""
      set slowest_slew $::env(TOP_ECO_SIZE_SLEW_PS)
      foreach inst $cells {
        if {[larger_master [[$inst getMaster] getName]] eq "" || [output_hold $inst] <= 15.0} {
          continue
        }
        set slew [output_slew $inst]
        if {$slew > $slowest_slew} {
          set slowest $inst
          set slowest_slew $slew
        }
      }
      if {$slowest ne ""} {
        dict set candidates [$slowest getName] $slowest
      }
    }
    set chosen {}
    dict for {name inst} $candidates {
      lappend chosen [list $inst [$inst getMaster] [larger_master [[$inst getMaster] getName]]]
    }
    foreach entry $chosen {
      lassign $entry inst old new
      $inst swapMaster $new
    }
    sta::find_timing -full_update
    set now [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$now < $setup} {
      foreach entry $chosen {
        lassign $entry inst old new
        $inst swapMaster $old
      }
      sta::find_timing -full_update
      utl::info FLW 964 [format "route_eco: setup %.1f ps, %d cells sized up gave %.1f ps and were put back" \
        $setup [llength $chosen] $now]
      break
    }
    lappend ::sized_cells {*}$chosen
    utl::info FLW 964 [format "route_eco: setup %.1f ps, %d cells sized up, now %.1f ps" $setup [llength $chosen] $now]
    if {[llength $chosen] == 0} {
      break
    }
  }

  for {set round 0} {$round < 3} {incr round} {
    set drivers [slew_drivers]
    set sized 0
    dict for {name inst} $drivers {
      set master [larger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        lappend ::sized_cells [list $inst [$inst getMaster] $master]
        $inst swapMaster $master
        incr sized
      }
    }
    sta::find_timing -full_update
    utl::info FLW 965 [format "route_eco: %d slew drivers, %d sized up, %d slew misses left" \
      [dict size $drivers] $sized [sta::max_slew_violation_count]]
    if {$sized == 0} {
      break
    }
  }
  report_state sized
}
