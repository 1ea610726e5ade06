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

# pins of every net and master of every cell, to find what a round changes
proc snapshot {} {
  set ::before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::before [$net getName] [net_pins $net]
    }
  }
  set ::masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
}

snapshot

# Clock skew
tune_clock_flavours 6

# Setup by flavour; with added cells the hold repair below mends what it
# costs, without them a swap must keep 15 ps of hold
repair_setup_by_flavour 4 [expr {$::env(ECO_NEW_CELLS) ? -1000.0 : 15.0}]

# Sizes and clock edits on the extracted wires
# Setup and slew misses that no flavour mends get larger drives, and the
# clock tree gets buffers taken out or put in where whole branches lie
# outside the port-skew window (clock_eco.py). Far registers of a leaf get a
# leaf of their own. Cells resized or added here are placed and their nets
# routed again below.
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

# Each round sizes up one cell a failing path, the one with the slowest
# output edge past TOP_ECO_SIZE_SLEW_PS, and a round that leaves the worst
# slack lower is undone. On top-route-6, sizing every cell of the failing
# paths at once took setup from -14.7 to -43.2 ps, while the slowest cell
# alone (an inverter with 188 ps at the clock gate's enable) took the worst
# path to +4.6 ps.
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

proc size_setup_paths {rounds target hold_floor} {
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup >= $target} {
      break
    }
    # the paths are read in full first, since a slack query can free them
    set path_cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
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
        if {[larger_master [[$inst getMaster] getName]] eq "" || [output_hold $inst] <= $hold_floor} {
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

proc size_slew_drivers {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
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
}

# Clock arrivals at SS and FF without the derates: in this session the
# late arrival is the slow corner's and the early one the fast corner's.
proc corner_arrivals {pin} {
  return [list [expr {[sta::pin_property $pin arrival_max_rise] / 1.05}] \
    [expr {[sta::pin_property $pin arrival_min_rise] / 0.95}]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc corner_spread {label} {
  set slow {}
  set fast {}
  foreach pin $::sinks {
    lassign [corner_arrivals $pin] late early
    lappend slow $late
    lappend fast $early
  }
  set counts {}
  foreach values [list $slow $fast] {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set outside 0
    foreach value $values {
      if {abs($value - $mean) > $::skew_limit} {
        incr outside
      }
    }
    lappend counts $outside
  }
  utl::info FLW 966 [format "route_eco %s: registers over %.1f ps from the mean without derates, %d at SS and %d at FF" \
    $label $::skew_limit {*}$counts]
}

proc write_clock_tree {path} {
  set file [open $path w]
  set nodes [dict create]
  foreach pin $::sinks {
    lassign [corner_arrivals $pin] late early
    set leaf [driver_of $pin]
    puts $file [format "sink\t%s\t%s\t%.3f\t%.3f" [[sta::sta_to_db_inst [$pin instance]] getName] [$leaf getName] $late $early]
    set inst $leaf
    while {$inst ne "NULL" && ![dict exists $nodes [$inst getName]]} {
      set input [clock_input $inst]
      set parent NULL
      if {$input ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        set parent [[[$input getNet] getFirstOutput] getInst]
      }
      set output [clock_output $inst]
      set loads 0
      set other 0
      if {$output ne "NULL"} {
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set other 1
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [string match fakeram* [$master getName]]} {
            set other 1
          }
          if {![string match clkload* [[$load getInst] getName]]} {
            incr loads
          }
        }
      }
      set delays {0.0 0.0}
      if {$input ne "NULL" && $output ne "NULL"} {
        lassign [corner_arrivals [sta_pin $input]] in_late in_early
        lassign [corner_arrivals [sta_pin $output]] out_late out_early
        set delays [list [expr {$out_late - $in_late}] [expr {$out_early - $in_early}]]
      }
      puts $file [format "node\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f" [$inst getName] \
        [expr {$parent eq "NULL" ? "" : [$parent getName]}] [[$inst getMaster] getName] $loads $other {*}$delays]
      dict set nodes [$inst getName] 1
      set inst $parent
    }
  }

  # near-critical paths, by the instances of their launch and capture clock
  # pins (- for a port or macro); a path lists its pins from the endpoint
  # back
  foreach {kind delay limit} [list setup max $::env(TOP_ECO_CLOCK_SETUP_LIST_PS) hold min $::env(TOP_ECO_CLOCK_HOLD_LIST_PS)] {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
      set launch -
      set start [lindex [[$path_end path] pins] end]
      if {[string first / [get_full_name $start]] >= 0} {
        set launch [[sta::sta_to_db_inst [$start instance]] getName]
      }
      set capture -
      if {[string first / [get_full_name [$path_end pin]]] >= 0} {
        set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
        if {![[$inst getMaster] isBlock]} {
          set capture [$inst getName]
        }
      }
      puts $file [format "%s\t%s\t%s\t%.3f" $kind $launch $capture [sta::time_sta_ui [$path_end slack]]]
    }
  }

  # delay of the pad cell, the median over the balance's own pads
  set slow {}
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_balance_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(TOP_CLOCK_PAD_CELL)} {
      lassign [corner_arrivals [get_pins [$inst getName]/A]] in_late in_early
      lassign [corner_arrivals [get_pins [$inst getName]/Y]] out_late out_early
      lappend slow [expr {$out_late - $in_late}]
      lappend fast [expr {$out_early - $in_early}]
    }
  }
  if {[llength $slow] == 0} {
    error "route_eco: no $::env(TOP_CLOCK_PAD_CELL) pads to measure"
  }
  set middle [expr {[llength $slow] / 2}]
  puts $file [format "pad\t%.3f\t%.3f" [lindex [lsort -real $slow] $middle] [lindex [lsort -real $fast] $middle]]
  close $file
}

proc new_clock_net {prefix} {
  incr ::clock_eco_index
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_net_$::clock_eco_index]
  $net setSigType CLOCK
  return $net
}

proc new_clock_buffer {master_name prefix x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$::clock_eco_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  return $buffer
}

proc pad_clock_input {inst} {
  set head [clock_input $inst]
  set net [$head getNet]
  lassign [$inst getLocation] x y
  $head disconnect
  set output [new_clock_net clk_eco_pad]
  new_clock_buffer $::env(TOP_CLOCK_PAD_CELL) clk_eco_pad $x $y $net $output
  $head connect $output
}

proc remove_clock_buffer {inst} {
  set input [[clock_input $inst] getNet]
  set output [[clock_output $inst] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# registers more than TOP_ECO_FAR_UM from their leaf, in groups of nearby
# registers with the leaf's name
proc far_registers {} {
  set groups [dict create]
  foreach pin $::sinks {
    set leaf [driver_of $pin]
    set register [sta::sta_to_db_inst [$pin instance]]
    if {[distance $leaf $register] > $::env(TOP_ECO_FAR_UM)} {
      dict lappend groups [$leaf getName] [sta::sta_to_db_pin $pin]
    }
  }
  set result {}
  dict for {leaf pins} $groups {
    while {[llength $pins] > 0} {
      set first [[lindex $pins 0] getInst]
      set near {}
      set rest {}
      foreach iterm $pins {
        if {[distance $first [$iterm getInst]] <= $::env(TOP_ECO_FAR_UM)} {
          lappend near $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend result [list $leaf $near]
      set pins $rest
    }
  }
  return $result
}

proc give_own_leaf {leaf_name iterms} {
  set leaf [[ord::get_db_block] findInst $leaf_name]
  if {$leaf eq "NULL"} {
    return 0
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set count [llength $iterms]
  set output [new_clock_net clk_eco_leaf]
  new_clock_buffer $::env(TOP_ECO_LEAF_CELL) clk_eco_leaf [expr {$x / $count}] [expr {$y / $count}] \
    [[clock_input $leaf] getNet] $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return 1
}

proc nudge_instance {inst} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  dpl::set_padding_inst $inst 3 3
  detailed_placement
  dpl::set_padding_inst $inst 0 0
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

proc edit_kind {line} {
  return [lindex [split $line " "] 0]
}

proc edit_name {line} {
  return [string range $line [expr {[string first " " $line] + 1}] end]
}

set clock_edits 0
set sized_cells {}
if {$::env(TOP_ECO_RESIZE)} {
  size_setup_paths 6 $::env(TOP_ECO_SETUP_TARGET_PS) 15.0
  size_slew_drivers 3
  report_state sized
}

# The global router follows every later change from here, so that only the
# changed nets are routed again. A plain global_route in this session gave
# no new guides: the detailed route stopped on a moved clock load that no
# guide reached (DRT-0222). Cells sized above are swapped once more so that
# the router sees them. The router's layers and capacity are those of the
# global-route stage. Without them, top-route-7's detailed route kept 1,144
# violations, 1,075 of them on M1 and M2 and 652 of those spacing to the
# supply rails (403 of them on clock nets).
set incremental [expr {$::env(TOP_ECO_RESIZE) || $::env(TOP_ECO_CLOCK)}]
if {$incremental && $::env(ECO_NEW_CELLS)} {
  error "route_eco: the resizer's repairs below run without the incremental global router (RSZ-0074)"
}
if {$incremental} {
  source $::env(FASTROUTE_TCL)
  source $::env(HERSE_ROOT)/flow/herse_top/grt_pre.tcl
  global_route -start_incremental
  foreach entry $sized_cells {
    lassign $entry inst old new
    $inst swapMaster $old
    $inst swapMaster $new
  }
}
if {$::env(TOP_ECO_CLOCK)} {
  corner_spread before
  set ::clock_eco_index 0
  set tree $::env(RESULTS_DIR)/5_4_eco_clock_tree.tsv
  write_clock_tree $tree
  set edits [exec python3 $::env(HERSE_ROOT)/flow/herse_top/clock_eco.py $tree $::skew_limit \
    $::env(TOP_ECO_CLOCK_MARGIN_PS) $::env(TOP_ECO_CLOCK_EDITS) $::env(TOP_ECO_CLOCK_SETUP_FLOOR_PS) \
    $::env(TOP_ECO_CLOCK_HOLD_FLOOR_PS) 2>@ stderr]
  set far [far_registers]

  # pads first, then removals, then the far registers' own leaves on the
  # leaf's input net as it stands after both
  foreach line [split $edits "\n"] {
    utl::info FLW 968 "route_eco: clock edit $line"
  }
  foreach line [split $edits "\n"] {
    if {[edit_kind $line] eq "pad"} {
      pad_clock_input [$block findInst [edit_name $line]]
      incr clock_edits
    }
  }
  foreach line [split $edits "\n"] {
    if {[edit_kind $line] eq "remove"} {
      remove_clock_buffer [$block findInst [edit_name $line]]
      incr clock_edits
    }
  }
  foreach entry $far {
    incr clock_edits [give_own_leaf {*}$entry]
  }
  utl::info FLW 967 "route_eco: [llength $far] far register groups given a leaf of their own, $clock_edits clock edits in all"
}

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
if {$clock_edits == 0} {
  report_state repaired
}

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

# The clock nets keep the tree's non-default rule (double spacing) from the
# clock tree stage. A detailed route on the routed top applies that spacing
# to the vias that the first route dropped on the clock pins beside the
# supply rails, and reports each as a violation that no pass can mend: trial
# s12d kept 1,077 violations from its second pass to its 64th, 1,034 of them
# metal spacing on M1 and M2 at clock pins, 176 of the 402 nets unchanged by
# the stage. The same routed database, with the rules taken off and routed
# again, had 0 violations after one pass. The rule is a routing preference
# of the tree builder, not a rule of the design rules, so it comes off every
# net ahead of the route of this stage.
proc drop_clock_rules {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  if {$count > 0} {
    utl::info FLW 969 "route_eco: non-default rule taken off $count nets ahead of the detailed route"
  }
}

# New and resized cells of a round are placed with a site free on each side,
# the nets whose pins changed or moved lose their wires, and the incremental
# global router gives them guides. Returns the count of nets to route.
proc place_and_guide {incremental} {
  set block [ord::get_db_block]
  set locked {}
  set placed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
        && [footprint [dict get $::masters $name]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      lappend placed $inst
    }
  }
  foreach inst $placed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $placed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set resized [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [footprint [dict get $::masters $name]] ne [footprint [[$inst getMaster] getName]]} {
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
    if {![dict exists $::before $name] || [dict get $::before $name] ne [net_pins $net] || [dict exists $resized $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::info FLW 953 "route_eco: $touched nets to route again"
  if {$touched > 0} {
    if {$incremental} {
      global_route -end_incremental
    } else {
      global_route
    }
  }
  return $touched
}

# Detailed route of the guided nets, then an extraction of the result
proc route_and_extract {tag} {
  set block [ord::get_db_block]
  drop_clock_rules
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${tag}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # An ECO route can stop on a pin without access point (DRT-1231) on a net
  # that the repair did not touch. Routing that net again gave the same stop
  # on the same pin, 33 minutes into each trial, so the pin's cell is placed
  # again at least three sites from its neighbours, and its nets get new
  # guides and routes. Every stop of this kind in trials s12a to s12d came
  # in the third pass, after passes that kept the violations of the clock
  # rules above.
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
    utl::warn FLW 956 "route_eco: no access point on $pin_name, [$inst getName] placed again and its nets routed again"
    nudge_instance $inst
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${tag}_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_${tag}.odb
  read_extraction $::env(RESULTS_DIR)/5_4_eco_${tag}.odb $::env(RESULTS_DIR)/5_4_eco_${tag}.spef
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

set touched [place_and_guide $incremental]
if {$touched > 0} {
  route_and_extract routed
  report_state rerouted
  corner_spread rerouted
}
touch_up final

# Hold misses left on the extracted wires after the touch-up
# Trial s12d missed hold by up to 19.7 ps after its clock edits, at scan
# inputs fed straight from the previous register of the chain, where no
# flavour swap applies, and at data inputs of the feature decoder's queue.
# A round of HB delay cells (hold_buffers.tcl) is routed and extracted in
# turn.
source $::env(HERSE_ROOT)/flow/herse_top/hold_buffers.tcl
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$::env(TOP_ECO_HOLD_BUFFERS) && $hold < $::env(TOP_ECO_HOLD_TARGET_PS)} {
  if {!$incremental} {
    source $::env(FASTROUTE_TCL)
    source $::env(HERSE_ROOT)/flow/herse_top/grt_pre.tcl
  }
  snapshot
  global_route -start_incremental
  set added [add_hold_buffers $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_HOLD_SETUP_FLOOR_PS) hold_eco]
  utl::info FLW 972 "route_eco: $added hold buffers"
  if {[place_and_guide 1] > 0} {
    route_and_extract hold
    report_state "hold buffers"
    corner_spread "hold buffers"
    touch_up final
  } else {
    global_route -end_incremental
  }
}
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
