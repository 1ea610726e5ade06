# Post-route repair of the top, timed on extracted parasitics: clock skew by
# cell flavour, slew and hold by added cells, setup by flavour, the touched
# nets routed again, then a second extraction and flavour-only touch-up

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory and this session may write it.
proc read_extraction {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(HERSE_ROOT)/flow/common/extract.tcl \
    >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  lassign [clock_spread] mean low high outside
  utl::info FLW 951 [format "route_eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, registers %.1f to %.1f ps around %.1f, %d over %.1f ps" \
    $stage $setup $hold $slews $caps $low $high $mean $outside $::skew_limit]
  return [list $setup $hold $slews $caps]
}

# Clock arrival at the top's registers
# The port budgets hold the registers at ports within 5% of the period of
# their mean arrival at every corner. The slow corner has the widest spread,
# and the tuning below works on it with a margin.
set ::skew_limit [expr {0.05 * 909.0}]
set ::skew_target [expr {$::skew_limit - 8.0}]

proc clock_sinks {} {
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

proc clock_spread {} {
  set arrivals [lmap pin $::sinks {sta::pin_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set outside 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > $::skew_limit} {
      incr outside
    }
  }
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $outside]
}

proc flavour_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc swap_flavour {inst flavour} {
  lassign [flavour_of [[$inst getMaster] getName]] base
  set master [[ord::get_db] findMaster "${base}_ASAP7_75t_$flavour"]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# driving instance of a pin's net, through odb
proc driver_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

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

# Pure delay buffers ahead of late registers
# The builder balances gated branches against the register tree with chains
# of buffers on its own wire estimate. Where a branch's registers are still
# late on the extracted wires, buffers of such a chain that serve only late
# registers and stand within a few um of their driver and load come out,
# about 17 ps each at SS. The wires change, so this runs ahead of the
# rerouting and is judged on the second extraction.
proc clock_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# a buffer between two clock cells within 10 um of both, on one load
proc is_delay_buffer {inst} {
  if {[dict exists $::delay_buffers $inst]} {
    return [dict get $::delay_buffers $inst]
  }
  dict set ::delay_buffers $inst 0
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [clock_input $inst]
  if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    return 0
  }
  set upstream [[[$input getNet] getFirstOutput] getInst]
  set loads [clock_loads $inst]
  if {[llength $loads] != 1 || ![is_clock_cell [[lindex $loads 0] getInst]]} {
    return 0
  }
  set near [expr {[distance $upstream $inst] < 10.0 && [distance $inst [[lindex $loads 0] getInst]] < 10.0}]
  dict set ::delay_buffers $inst $near
  return $near
}

proc remove_late_delay_buffers {} {
  set ::delay_buffers [dict create]
  lassign [clock_spread] mean
  set late [expr {$mean + $::skew_target - 5.0}]
  set floor [expr {$mean - $::skew_target + 5.0}]
  set step 17.0

  # each register's arrival and the delay buffers on its clock path
  set arrival [dict create]
  set path [dict create]
  set served [dict create]
  set index 0
  foreach pin $::sinks {
    dict set arrival $index [sta::pin_property $pin arrival_max_rise]
    set candidates {}
    set inst [driver_of $pin]
    while {$inst ne "NULL"} {
      if {[is_delay_buffer $inst]} {
        lappend candidates $inst
        dict lappend served $inst $index
      }
      set input [clock_input $inst]
      if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set inst [[[$input getNet] getFirstOutput] getInst]
    }
    dict set path $index $candidates
    incr index
  }

  # latest registers first; a buffer goes only if none of its registers
  # would become early
  set saved [dict create]
  dict for {index value} $arrival {
    dict set saved $index 0.0
  }
  set chosen [dict create]
  set order [lsort -real -decreasing -index 1 [lmap {index value} $arrival {list $index $value}]]
  foreach entry $order {
    set index [lindex $entry 0]
    if {[dict get $arrival $index] - [dict get $saved $index] <= $late} {
      continue
    }
    foreach inst [dict get $path $index] {
      if {[dict exists $chosen $inst]} {
        continue
      }
      set allowed 1
      foreach other [dict get $served $inst] {
        if {[dict get $arrival $other] - [dict get $saved $other] - $step < $floor} {
          set allowed 0
          break
        }
      }
      if {!$allowed} {
        continue
      }
      dict set chosen $inst 1
      foreach other [dict get $served $inst] {
        dict set saved $other [expr {[dict get $saved $other] + $step}]
      }
      if {[dict get $arrival $index] - [dict get $saved $index] <= $late} {
        break
      }
    }
  }

  # The resizer's removal keeps the timer in step. It takes patterns, and
  # with none it strips every buffer of the block, so only plain names go.
  set removed {}
  foreach inst [dict keys $chosen] {
    if {[regexp {^[A-Za-z0-9_]+$} [$inst getName]] && [llength [get_cells -quiet [$inst getName]]] == 1} {
      lappend removed [$inst getName]
    }
  }
  if {[llength $removed] > 0} {
    rsz::remove_buffers_cmd [get_cells $removed]
  }
  utl::info FLW 960 "route_eco: [llength $removed] delay buffers removed ahead of late registers: [lrange $removed 0 19]"
  return [llength $removed]
}

# Setup repair by the resizer on a routed database opened in a fresh session
# crashes this OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet from a
# cell swap). Cells on failing paths move to SLVT instead, which has the same
# footprint, so nothing is placed or routed again for them.
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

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

# Cloned clock gates
# The tree builder names a clone after the original's full path
# (clone_1_u_state_access/g_slice\[3\].u_command_gate/u_icg). The SPEF reader
# takes the part before the first slash for an instance and drops the clone's
# nets and pins, which hid 585 ps of slew on a clone's test enable from this
# stage in top-route-3. They get flat names.
set renamed 0
foreach inst [$block getInsts] {
  if {[string match clone* [$inst getName]] && [string first / [$inst getName]] >= 0} {
    $inst rename [regsub -all {[\\/\[\].]+} [$inst getName] _]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[string match clone* [$net getName]] && [string first / [$net getName]] >= 0} {
    $net rename [regsub -all {[\\/\[\].]+} [$net getName] _]
    incr renamed
  }
}
utl::info FLW 962 "route_eco: $renamed cloned instances and nets renamed"

# First extraction
set routed $::env(RESULTS_DIR)/5_3_fillcell.odb
if {$renamed > 0} {
  set routed $::env(RESULTS_DIR)/5_4_eco_renamed.odb
  orfs_write_db $routed
}
read_extraction $routed $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::sinks [clock_sinks]
report_state routed
report_check_types -max_slew -max_capacitance -violators

# pins of every net before the repair, to find the nets it touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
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

# Clock skew
tune_clock_flavours 6

# Setup by flavour; with added cells the hold repair below mends what it
# costs, without them a swap must keep 15 ps of hold
repair_setup_by_flavour 4 [expr {$::env(ECO_NEW_CELLS) ? -1000.0 : 15.0}]

# Slew and hold with added cells
# Repair runs without incremental global routing, because with it the
# resizer traces the nets it buffers through global routes that a session
# opened on a routed database does not have (RSZ-0074). New nets are
# estimated from placement, and the touched nets get guides afterwards.
# The case on test_mode is lifted for the slew repair, as at placement,
# because the clock gates' test enables hang on its net.
remove_fillers
if {$::env(ECO_NEW_CELLS)} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  # the HB delay cells, as at the tree (cts_post.tcl)
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing_helper -hold
} else {
  utl::warn FLW 957 "route_eco: no slew or hold repair by added cells in this run"
}
report_state repaired

# The removal leaves the removed buffers' pins in the extracted networks,
# which the timer trips over (an assertion in its edge table) until the
# second extraction is read, so no timing query comes between.
if {$::env(ECO_NEW_CELLS)} {
  remove_late_delay_buffers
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

set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set resized [[$iterm getNet] getName] 1
      }
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || [dict exists $resized $name]} {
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

  # Second extraction, on the rerouted database
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  read_extraction $::env(RESULTS_DIR)/5_4_eco_routed.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
  report_state rerouted
}

# Flavour-only touch-up on the extracted wires
tune_clock_flavours 4
repair_hold_by_flavour 4 $::env(HOLD_SLACK_MARGIN)
repair_slew_by_flavour
repair_setup_by_flavour 4 15.0
report_state final
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0} {
  utl::warn FLW 954 [format "route_eco: setup still misses by %.1f ps" [expr {-$setup}]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
