# Clock insertion and skew through the hierarchy, trimmed after routing
# Sourced by route_mend.tcl, after port_skew.tcl, on the post-route stage's
# last extraction.
#
# The specification caps the insertion delay of clk_core at 600 ps from the
# port to every flop and SRAM clock pin through the hierarchy, with the skew
# within 100 ps. top-route-9 read 521.0 to 626.5 ps at SS (skew 105.5 ps)
# and 338.2 to 450.4 ps at FF (skew 112.3 ps): the top's tree has three
# delay buffers at its root and chains of delay buffers in its branches that
# balance the top's registers against the slices, and the slice clock pins
# spread over 15 ps. TOP_MEND_TRIM_CELLS names the clock buffers that come
# out; route.mk says how the list was chosen.
#
# Before the edit, while the extraction still holds, each listed buffer's
# delay is annotated as zero, so that timing reads the registers' clocks as
# they will be once the buffer is out, a little early since the driver above
# takes on the buffer's load. Under that reading:
# - a setup endpoint under the floor gets the data cells of its worst path
#   moved to SLVT, in up to TOP_MEND_TRIM_SLVT_ROUNDS rounds; an endpoint
#   still under the floor is reported and the swaps stay;
# - hold under the target is left to the mend's hold buffers, which read the
#   same annotated timing.
# The edit itself comes after every timing query of the round, and the
# result is judged on the next extraction.

# the listed buffers, each with one input A and one output Y on a clock net
proc trim_cells {names} {
  set block [ord::get_db_block]
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock_trim: $name of TOP_MEND_TRIM_CELLS is not in the database"
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "clock_trim: $name is a [[$inst getMaster] getName], no buffer"
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      error "clock_trim: $name has no connected A and Y"
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      error "clock_trim: $name drives a port"
    }
    if {[[$input getNet] getSigType] ne "CLOCK" && [[$output getNet] getSigType] ne "CLOCK"} {
      utl::warn FLW 985 "clock_trim: $name is on nets that are not marked as clock nets"
    }
    lappend cells $inst
  }
  return $cells
}

proc trim_pin {inst term} {
  return [get_pins [string map {\\ {}} "[$inst getName]/$term"]]
}

proc trim_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# setup endpoints under the floor, as sta pin names with their slack
proc trim_setup_endpoints {floor} {
  set result {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
    lappend result [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  return $result
}

# The plan, as a dict: cells (the buffers that come out), swapped (cells
# moved to SLVT, with their old flavour), setup and hold (worst slack under
# the annotation). An empty dict with no cells listed.
proc plan_clock_trim {names setup_floor hold_target} {
  if {[llength $names] == 0} {
    return [dict create]
  }
  set cells [trim_cells $names]
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set estimate {}
  foreach inst $cells {
    set input [trim_pin $inst A]
    set output [trim_pin $inst Y]
    set late [expr {[sta::pin_property $output arrival_max_rise] - [sta::pin_property $input arrival_max_rise]}]
    set early [expr {[sta::pin_property $output arrival_min_rise] - [sta::pin_property $input arrival_min_rise]}]
    lappend estimate [format "%s %.1f/%.1f" [$inst getName] $late $early]
    foreach corner $::env(CORNERS) {
      sta::set_assigned_delay -cell -scene $corner -from $input -to $output 0
    }
  }
  sta::find_timing -full_update
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 986 [format "clock_trim: %d buffers read as zero delay (late/early ps, derated: %s); setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)" \
    [llength $cells] [join $estimate ", "] $setup $setup_before $hold $hold_before]

  # SLVT in rounds: each round swaps the L and R data cells on the worst
  # path into every endpoint under the floor, since a swap can leave the
  # next path of the same endpoint the worst
  set swapped {}
  set short [trim_setup_endpoints $setup_floor]
  foreach entry $short {
    utl::info FLW 987 [format "clock_trim: setup %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  for {set round 1} {$round <= $::env(TOP_MEND_TRIM_SLVT_ROUNDS) && [llength $short] > 0} {incr round} {
    set candidates [dict create]
    foreach entry $short {
      foreach path_end [find_timing_paths -path_delay max -to [get_pins [lindex $entry 0]] -group_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
          }
          lassign [trim_flavour [[$inst getMaster] getName]] base flavour
          if {($flavour eq "L" || $flavour eq "R") && ![regexp {^(SDF|DFF|ICG|HB|DHL|DLL)} $base]} {
            dict set candidates [$inst getName] [list $inst $flavour]
          }
        }
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name entry} $candidates {
      lassign $entry inst flavour
      lassign [trim_flavour [[$inst getMaster] getName]] base
      set master [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        lappend swapped [list $inst $flavour]
      }
    }
    sta::find_timing -full_update
    set short [trim_setup_endpoints $setup_floor]
    utl::info FLW 987 [format "clock_trim: SLVT round %d, %d cells so far, %d endpoints under %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
      $round [llength $swapped] [llength $short] $setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  foreach entry $short {
    utl::warn FLW 988 [format "clock_trim: setup %.1f ps at %s stays under the floor of %.1f ps" [lindex $entry 1] [lindex $entry 0] $setup_floor]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [dict create cells $cells swapped $swapped setup $setup hold $hold]
}

# The edit, after the hold buffers: each buffer's loads go to its input net,
# and the buffer and its output net go. Returns the nets whose wires must
# come off.
proc apply_clock_trim {plan} {
  set nets {}
  foreach inst [dict get $plan cells] {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    set gone [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm connect $input
    }
    set nets [lsearch -all -inline -not -exact $nets $gone]
    lappend nets [$input getName]
    utl::info FLW 989 "clock_trim: $name out, its [llength $loads] loads on [$input getName]"
  }
  return [lsort -unique $nets]
}
