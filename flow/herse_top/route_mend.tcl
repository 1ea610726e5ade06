# Mend of the detailed-route violations that the post-route stage leaves
# The post-route stage of top-route-8 ended its first detailed route with 48
# violations that stayed from pass 5 to pass 64: shorts and end-of-line
# spacing on M2 and M3 beside the pins of the leaf buffers it added, and cut
# spacing on V3 and V5 within clock nets that its second route planned
# afresh. Each round here takes the wires off every net named in the
# router's report, keeps the nets' guides, and routes them again, so that
# the router starts those nets from nothing instead of from the shapes it
# could not mend, and the cells that the stage added on those nets are placed
# again with more room. The first round also delays early port registers
# and repairs long input nets (mend_edits.tcl). The stage reads MEND_ODB and
# writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_ODB) 5_route.sdc
set block [ord::get_db_block]

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(HERSE_ROOT)/flow/herse_top/grt_pre.tcl

# nets named by a router report, supplies left out
proc report_nets {path} {
  set nets [dict create]
  set count 0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    # words as written, since a list reading would drop the escapes
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string match net:* $word]} {
        set name [string range $word 4 end]
        if {$name ne "VDD" && $name ne "VSS"} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# cells that the post-route stage added, on the nets of a report
proc added_cells {names} {
  set cells [dict create]
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "route_mend: net $name of the router's report is not in the database"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clk_eco_* [$inst getName]] || [string match hold_eco_* [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# One round: the added cells on the named nets are placed again with two free
# sites on each side (the stage placed them with one), the wires of the named
# nets and of the moved cells' nets come off, and the incremental global
# router gives the moved cells' nets new guides.
proc clear_nets {names with_hold skew_plan trim_plan edits} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set cells [added_cells $names]
  # early port registers and long input nets (mend_edits.tcl), ahead of the
  # hold buffers, which then read the new clock arrivals and repeaters. EDITS
  # is a dict: early (0 or 1), slew (the nets to repair, or "auto" for
  # those that slew_nets finds) and hold (1 where the edits call for the
  # round's hold buffers; add_hold_buffers names its cells from 1 in each
  # call, so it runs once in the stage).
  if {[dict size $edits] > 0} {
    set new_cells {}
    if {[dict get $edits early]} {
      lappend new_cells {*}[early_clocks $::env(TOP_MEND_EARLY_CATCH_PS) $::env(TOP_MEND_EARLY_MARGIN_PS) \
        $::env(TOP_MEND_EARLY_SETUP_FLOOR_PS) $::env(TOP_MEND_EARLY_CELLS)]
      set ::mend_early [llength $new_cells]
    }
    set nets [dict get $edits slew]
    if {$nets eq "auto"} {
      set nets [slew_nets $::env(TOP_MEND_SLEW_LIMIT_PS) $::env(TOP_MEND_SLEW_MARGIN) $::env(TOP_MEND_SLEW_MIN_UM)]
    }
    if {[llength $nets] > 0} {
      lassign [repair_slew_nets $nets $::env(TOP_MEND_SLEW_LIMIT_PS) $::env(TOP_MEND_SLEW_MARGIN) \
        $::env(TOP_MEND_SLEW_MAX_UM)] slew_cells slew_names
      lappend ::mend_slew [list [llength $nets] [llength $slew_cells]]
      lappend new_cells {*}$slew_cells
      lappend names {*}$slew_names
    }
    foreach inst $new_cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    lappend cells {*}$new_cells
    if {[llength $new_cells] > 0 && [dict get $edits hold]} {
      set with_hold 1
    }
  }
  set extra [dict create]
  if {[dict size $skew_plan] > 0} {
    set extra [dict get $skew_plan extra]
  }
  if {$with_hold || [dict size $extra] > 0} {
    set added [add_hold_buffers $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_HOLD_SETUP_FLOOR_PS) hold_mend $extra]
    utl::info FLW 978 "route_mend: $added hold buffers"
    foreach inst [$block getInsts] {
      if {[string match hold_mend_* [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  # the clock edit comes after every timing query of the round
  if {[dict size $skew_plan] > 0} {
    lappend names {*}[apply_port_skew $skew_plan]
  }
  if {[dict size $trim_plan] > 0} {
    lappend names {*}[apply_clock_trim $trim_plan]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  foreach net [nets_split_on_pins] {
    lappend names [$net getName]
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [find_net $name]
    if {$net eq "NULL"} {
      # a net that the clock edits took out
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  utl::info FLW 974 "route_mend: [llength $cells] added cells placed again, wires of $cleared nets taken off"
}

# The post-route stage's last report: that of its hold round if it had one
set report $::env(REPORTS_DIR)/5_4_eco_routed_drc.rpt
set hold_report $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt
if {[file exists $hold_report] && [file mtime $hold_report] >= [file mtime $report]} {
  set report $hold_report
}
if {![file exists $report]} {
  error "route_mend: the post-route stage's report $report is missing"
}

set arguments [list -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
lassign [report_nets $report] left names
utl::info FLW 973 "route_mend: [file tail $report], $left violations on [llength $names] nets"

# Hold on the post-route stage's last extraction. Its hold round left -4.3 ps
# in top-route-8 at a queue register of the feature decoder whose neighbour
# on the same net got a delay cell, which made the shared net faster.
source $::env(HERSE_ROOT)/flow/herse_top/hold_buffers.tcl
source $::env(HERSE_ROOT)/flow/herse_top/pin_splits.tcl
source $::env(HERSE_ROOT)/flow/herse_top/port_skew.tcl
source $::env(HERSE_ROOT)/flow/herse_top/clock_trim.tcl
source $::env(HERSE_ROOT)/flow/herse_top/mend_edits.tcl
source $::env(HERSE_ROOT)/flow/herse_top/eco_common.tcl
set ::mend_early 0
set ::mend_slew {}
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
set hold_spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
if {[file exists $hold_spef] && [file mtime $hold_spef] >= [file mtime $spef]} {
  set spef $hold_spef
}
if {![file exists $spef]} {
  error "route_mend: the post-route stage's extraction $spef is missing"
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 979 [format "route_mend: on %s, setup %.1f ps, hold %.1f ps" [file tail $spef] $setup $hold]
set with_hold [expr {$hold < $::env(TOP_ECO_HOLD_TARGET_PS)}]

# Port registers outside the clock window (port_skew.tcl)
set skew_plan [dict create]
if {$::env(TOP_MEND_SKEW)} {
  set skew_plan [plan_port_skew [expr {0.05 * 909.0}] $::env(TOP_MEND_SKEW_CATCH_PS) $::env(TOP_MEND_SKEW_MARGIN_PS) \
    $::env(TOP_MEND_SKEW_SETUP_FLOOR_PS) $::env(TOP_ECO_HOLD_TARGET_PS)]
} else {
  utl::warn FLW 981 "route_mend: port registers' clock arrivals left as they are (TOP_MEND_SKEW=0)"
}
set skew_summary "none"
if {[dict size $skew_plan] > 0} {
  lassign [dict get $skew_plan shift] shift_late shift_early
  set skew_summary [format "%s fed from %s, %d clock pins about %.1f ps (SS) and %.1f ps (FF) earlier, %d delay cells out, %d cells to SLVT, %d pins with added hold targets" \
    [[dict get $skew_plan feed] getName] [[dict get $skew_plan net] getName] [llength [dict get $skew_plan members]] \
    $shift_late $shift_early [llength [dict get $skew_plan removals]] [llength [dict get $skew_plan swapped]] \
    [dict size [dict get $skew_plan extra]]]
}

# Clock buffers out for insertion and skew through the hierarchy
# (clock_trim.tcl), read after the port-skew plan, since its zero-delay
# annotation holds until the edit
set trim_plan [plan_clock_trim $::env(TOP_MEND_TRIM_CELLS) $::env(TOP_MEND_TRIM_SETUP_FLOOR_PS) $::env(TOP_ECO_HOLD_TARGET_PS)]
set trim_summary "none"
if {[dict size $trim_plan] > 0} {
  if {[dict get $trim_plan hold] < $::env(TOP_ECO_HOLD_TARGET_PS)} {
    set with_hold 1
  }
  set trim_summary [format "%d buffers out (%s), %d cells to SLVT, setup %.1f ps and hold %.1f ps read before the hold buffers" \
    [llength [dict get $trim_plan cells]] [join [lmap inst [dict get $trim_plan cells] {$inst getName}] " "] \
    [llength [dict get $trim_plan swapped]] [dict get $trim_plan setup] [dict get $trim_plan hold]]
}

set edits [dict create]
if {$::env(TOP_MEND_EARLY) || $::env(TOP_MEND_SLEW)} {
  set edits [dict create early $::env(TOP_MEND_EARLY) slew [expr {$::env(TOP_MEND_SLEW) ? "auto" : {}}] hold 1]
}
proc mend_rounds {label names with_hold skew_plan trim_plan edits arguments} {
  set left 0
  for {set round 1} {($round == 1 || $left > 0) && $round <= $::env(TOP_MEND_ROUNDS)} {incr round} {
    clear_nets $names $with_hold $skew_plan $trim_plan $edits
    set edits [dict create]
    set with_hold 0
    set skew_plan [dict create]
    set trim_plan [dict create]
    set report $::env(REPORTS_DIR)/5_5_mend_${label}${round}_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report {*}$arguments
    if {![file exists $report]} {
      error "route_mend: the router wrote no report $report"
    }
    lassign [report_nets $report] left names
    utl::info FLW 973 "route_mend: round $label$round, $left violations on [llength $names] nets"
  }
  return $left
}
if {$left > 0 || $with_hold || [dict size $edits] > 0 || [dict size $skew_plan] > 0 || [dict size $trim_plan] > 0} {
  set left [mend_rounds "" $names $with_hold $skew_plan $trim_plan $edits $arguments]
}

# Slew on the extracted wires. The resizer sizes its repeaters on its own
# wire model, and on top-route-14 the routed wires left 5 inputs of its
# repeaters at 322 to 383 ps (limit 320). Each round extracts the mended
# database, repairs the nets with an input over the limit less
# TOP_MEND_SLEW_CHECK_MARGIN percent on those parasitics, and routes them.
set slew_round 0
while {$::env(TOP_MEND_SLEW) && $left == 0 && $slew_round < $::env(TOP_MEND_SLEW_ROUNDS)} {
  incr slew_round
  set odb $::env(RESULTS_DIR)/5_5_mend_slew_${slew_round}.odb
  set extracted $::env(RESULTS_DIR)/5_5_mend_slew_${slew_round}.spef
  orfs_write_db $odb
  read_extraction $odb $extracted
  set nets [slew_nets $::env(TOP_MEND_SLEW_LIMIT_PS) $::env(TOP_MEND_SLEW_CHECK_MARGIN) $::env(TOP_MEND_SLEW_CHECK_MIN_UM)]
  utl::info FLW 990 [format "route_mend: slew round %d, %d nets with an input over %.1f ps on %s, setup %.1f ps, hold %.1f ps" \
    $slew_round [llength $nets] [expr {$::env(TOP_MEND_SLEW_LIMIT_PS) * (1.0 - $::env(TOP_MEND_SLEW_CHECK_MARGIN) / 100.0)}] \
    [file tail $extracted] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {[llength $nets] == 0} {
    break
  }
  set left [mend_rounds "slew${slew_round}_" {} 0 [dict create] [dict create] [dict create early 0 slew $nets hold 0] $arguments]
}
if {$left != 0} {
  utl::warn FLW 975 "route_mend: $left detailed-route violations left"
}
set file [open $::env(REPORTS_DIR)/5_5_mend.txt w]
puts $file "detailed-route violations left: $left"
puts $file "port register clock edit: $skew_summary"
puts $file "clock trim: $trim_summary"
puts $file "early port register leaves delayed: $::mend_early"
foreach entry $::mend_slew {
  puts $file "nets repaired for slew: [lindex $entry 0], cells added or resized: [lindex $entry 1]"
}
puts $file "slew rounds on extracted wires: $slew_round"
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
