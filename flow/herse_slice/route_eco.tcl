# Post-route repair of a level: slew, hold and setup left over after detailed
# routing, timed on extracted parasitics, then the touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory and this session may write it.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(HERSE_ROOT)/flow/common/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
utl::info FLW 951 [format "route_eco: routed slack setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup $hold $slews $caps]
report_check_types -max_slew -max_capacitance -violators

# Hold is repaired below SLICE_ECO_HOLD_TARGET_PS, not only below zero,
# because the slice's hold inside the whole engine's flat timing reads a few
# ps worse than alone, where the top's buffer drives its clock pin.
if {$setup >= 0 && $hold >= $::env(SLICE_ECO_HOLD_TARGET_PS) && $slews == 0 && $caps == 0} {
  utl::info FLW 952 "route_eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# pins of every net before the repair, to find the nets it touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair runs without incremental global routing, because with it the
# resizer traces the nets it buffers through global routes that a session
# opened on a routed database does not have (RSZ-0074). New nets are
# estimated from placement, and the touched nets get guides afterwards.
remove_fillers
if {$slews > 0 || $caps > 0} {
  repair_design
}
repair_timing_helper -hold

# Setup repair by the resizer on a routed database opened in a fresh session
# crashes this OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet from a
# cell swap). Cells on failing paths move to SLVT instead, which has the same
# footprint, so nothing is placed or routed again for them.
proc swap_failing_paths {} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set faster [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
      if {!$clock_cell && $faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  return $swapped
}
for {set round 0} {$round < 4} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup >= 0} {
    break
  }
  set swapped [swap_failing_paths]
  utl::info FLW 955 [format "route_eco: setup %.1f ps, %d cells to SLVT" $setup $swapped]
  if {$swapped == 0} {
    break
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0} {
  utl::warn FLW 954 [format "route_eco: setup still misses by %.1f ps" [expr {-$setup}]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}

# unchanged cells, and cells that only changed flavour, stay where they are
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 953 "route_eco: $touched nets to route again"
if {$touched > 0} {
  global_route

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # An ECO route can stop on a pin without access point (DRT-1231) on a net
  # that the repair did not touch. That net's wires go too, and the detailed
  # route runs again on the guides that the global route above gave every
  # net; a second global route would plan the whole block again.
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] || $attempt == 3} {
      error $message
    }
    regsub -all {\\} $pin_name {} pin_name
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq [string range $pin_name 0 [expr {$split - 1}]]} {
          set inst $candidate
        }
      }
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    utl::warn FLW 956 "route_eco: no access point on $pin_name, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
