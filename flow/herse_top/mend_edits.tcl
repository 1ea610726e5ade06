# Early port registers and long input nets, mended in the mend's first round
# Sourced by route_mend.tcl, after port_skew.tcl, on the post-route stage's
# last extraction. Both edits come before the round's hold buffers, so that
# the hold repair reads the new clock arrivals and the new buffers.
#
# Early port registers. top-signoff-13 found 3 registers of clk_core 51.0 ps
# before the mean at SS (limit 45.45), all on one leaf buffer that the
# post-route stage added for a far register group, and 6 of clk_noc 62.82 ps
# before the mean (limit 62.5). On that run the NoC bridge's four leaves next
# to the NoC clock's root, and four clock gates of its write-response queue,
# read 59 to 66 ps early on this script's estimate. The edit puts one buffer
# in front of each such leaf (a clock buffer or a clock gate): its registers
# all arrive later by the buffer's delay. The
# buffer is the one of least delay that brings every register of the leaf
# within the window less the margin at SS and FF, and keeps setup on the
# paths that they launch above the floor. New nets carry no parasitics until
# the next extraction, so the choice counts cell delay and pin loads only.
#
# Long input nets. The same run read 329.2 ps at SS (limit 320) on the
# enable of a clock gate that the tree builder cloned 230 um from the
# enable's driver. The slices' pins carry no transition limit in their
# Liberty views, so neither the flow's repairs nor sign-off's electrical
# check see the edges that the top delivers there: on top-route-13, 107
# slice input pins read over 320 ps at SS, up to 1.7 ns on scan inputs of
# 600 um. The edit gives the design the library's limit in this session
# (set_max_transition on the design, so that slice pins carry it too) and
# lets the resizer repair each net that has an input over the limit less
# the margin, one net at a time, so that nothing else is touched.

# clock pins of a clock's registers, as sign-off's port budgets count them:
# clock gates, SRAMs and slices left out
proc early_sinks {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference] || [string match fakeram* $reference] || $reference eq "herse_slice"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# late (SS) and early (FF) arrival without the flow's derates (1.05, 0.95)
proc early_arrival {pin} {
  return [list [expr {[sta::pin_property $pin arrival_max_rise] / 1.05}] \
    [expr {[sta::pin_property $pin arrival_min_rise] / 0.95}]]
}

proc early_db_arrival {iterm} {
  return [early_arrival [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]]
}

# worst setup slack of the paths that the given clock pins launch
proc early_launch_slack {pins} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -from $pins -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# A leaf is a clock buffer or a clock gate: its clock input and output
proc early_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc early_clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# One clock: the leaves whose registers lie earlier than the window less
# CATCH, each with a buffer in front. Returns the new buffers.
proc early_clock {clock catch margin setup_floor cell_names} {
  set block [ord::get_db_block]
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  set sinks [early_sinks $clock]
  set late_sum 0.0
  set early_sum 0.0
  foreach pin $sinks {
    set value [early_arrival $pin]
    dict set arrivals [get_full_name $pin] $value
    set late_sum [expr {$late_sum + [lindex $value 0]}]
    set early_sum [expr {$early_sum + [lindex $value 1]}]
  }
  set mean_late [expr {$late_sum / [llength $sinks]}]
  set mean_early [expr {$early_sum / [llength $sinks]}]
  set reach [expr {$limit - $catch}]
  set window [expr {$limit - $margin}]

  # offenders by leaf buffer
  set leaves [dict create]
  foreach pin $sinks {
    lassign [dict get $arrivals [get_full_name $pin]] late early
    if {$mean_late - $late <= $reach && $mean_early - $early <= $reach} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    utl::info FLW 985 [format "mend_edits: %s at %+.1f ps (SS) and %+.1f ps (FF) from the mean of %s, leaf %s" \
      [get_full_name $pin] [expr {$late - $mean_late}] [expr {$early - $mean_early}] $clock \
      [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]]
    if {$driver eq "NULL" || [early_clock_input [$driver getInst]] eq "NULL"} {
      utl::warn FLW 986 "mend_edits: [get_full_name $pin] has no leaf buffer or clock gate to delay"
      continue
    }
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
  utl::info FLW 985 [format "mend_edits: %s, %d registers, mean %.1f ps (SS) and %.1f ps (FF), window %.2f ps, %d early leaves" \
    $clock [llength $sinks] $mean_late $mean_early $limit [dict size $leaves]]

  set added {}
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_mend_*]]
  dict for {name leaf} $leaves {
    set output [early_clock_output $leaf]
    set input [early_clock_input $leaf]
    # the leaf's registers of this clock
    set members {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrivals $pin_name]} {
        lappend members $pin_name
      }
    }
    set lows [list 1e9 1e9]
    set highs [list -1e9 -1e9]
    foreach member $members {
      lassign [dict get $arrivals $member] late early
      set lows [list [expr {min([lindex $lows 0], $late)}] [expr {min([lindex $lows 1], $early)}]]
      set highs [list [expr {max([lindex $highs 0], $late)}] [expr {max([lindex $highs 1], $early)}]]
    }
    set need_late [expr {$mean_late - $window - [lindex $lows 0]}]
    set need_early [expr {$mean_early - $window - [lindex $lows 1]}]
    set allow_late [expr {$mean_late + $window - [lindex $highs 0]}]
    set allow_early [expr {$mean_early + $window - [lindex $highs 1]}]
    lassign [early_db_arrival $output] before_late before_early

    # the buffer, tried with each cell in turn
    incr index
    set net [$input getNet]
    set new_net [odb::dbNet_create $block clk_mend_net_$index]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell_names 0]] clk_mend_$index]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $input connect $new_net
    set member_pins [get_pins $members]
    set kept ""
    set tried {}
    foreach cell_name $cell_names {
      $buffer swapMaster [[ord::get_db] findMaster $cell_name]
      lassign [early_db_arrival $output] after_late after_early
      set shift_late [expr {$after_late - $before_late}]
      set shift_early [expr {$after_early - $before_early}]
      set setup [early_launch_slack $member_pins]
      lappend tried [format "%s %+.1f/%+.1f ps setup %.1f" $cell_name $shift_late $shift_early $setup]
      if {$shift_late >= $need_late && $shift_early >= $need_early && $shift_late <= $allow_late
          && $shift_early <= $allow_early && $setup >= $setup_floor} {
        set kept $cell_name
        break
      }
    }
    if {$kept eq ""} {
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      $input connect $net
      utl::warn FLW 986 [format "mend_edits: no buffer in front of %s brings its %d registers inside the window (need %.1f/%.1f ps, allow %.1f/%.1f ps; %s)" \
        $name [llength $members] $need_late $need_early $allow_late $allow_early [join $tried ", "]]
      continue
    }
    utl::info FLW 987 [format "mend_edits: %s (%s) in front of %s, %d registers %+.1f ps (SS) and %+.1f ps (FF) later, need %.1f/%.1f ps, launch setup %.1f ps" \
      [$buffer getName] $kept $name [llength $members] $shift_late $shift_early $need_late $need_early $setup]
    lappend added $buffer
  }
  return $added
}

# Every clock with port registers. Returns the new buffers.
proc early_clocks {catch margin setup_floor cell_names} {
  set added {}
  foreach clock {clk_core clk_noc} {
    lappend added {*}[early_clock $clock $catch $margin $setup_floor $cell_names]
  }
  return $added
}

# Input pins on nets of half-perimeter over MIN_UM whose slew at SS is over
# the library's limit less MARGIN percent, slice pins included. Returns the
# nets.
proc slew_nets {limit margin min_um} {
  set block [ord::get_db_block]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / 1000.0 < $min_um} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $bound} {
        utl::info FLW 988 [format "mend_edits: %s at %.1f ps on %s" $name $slew [$net getName]]
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# The resizer on each listed net, with the library's limit on the design and
# a repeater at least every MAX_UM of wire. Returns the new cells and the
# names of the nets whose pins changed.
#
# The resizer sizes its repeaters on its own wire model, and the routed wires
# come out slower: the first mend with these edits (top-route-14a), at a
# margin of 10% and no length limit, left 5 pins over 320 ps on the final
# extraction, the worst 370.5 ps at a repeater's input on a net of 249 um
# half-perimeter.
proc repair_slew_nets {nets limit margin max_um} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # the session has no dont-use list until it is set: without it the
  # resizer took HB delay cells as repeaters
  set_dont_use $::env(DONT_USE_CELLS)
  set_max_transition $limit [current_design]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    rsz::repair_net_cmd [sta::find_net [string map {\\ {}} [$net getName]]] [sta::distance_ui_sta $max_um] $margin 0
  }
  # new cells, and drivers that the resizer gave another size
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  utl::info FLW 989 [format "mend_edits: %d nets repaired for slew, %d cells added or resized" [llength $nets] [llength $cells]]
  return [list $cells [lsort -unique $names]]
}
