# Top-down balance of a clock tree after the tree builder
#
# The builder balances gated branches against free registers with chains of
# delay buffers at the branch roots, and the branches below a gate only by
# level count. balance_clock_tree takes out the short chains, so that every
# branch starts as early as the builder made it, and then pads the tree from
# the top down: a tree cell whose whole subtree ends earlier than the latest
# sink by at least one pad gets pads in series ahead of its clock input. Each
# depth is padded until nothing is left to pad there before the next depth is
# read, so the pads at a depth see the real delay of the pads above them.
#
# A sink is a register's clock pin or a macro's. A macro listed in
# CLOCK_BALANCE_OFFSETS (master and ps at the slow corner, in pairs) counts as
# that much later than its pin, which is how a hardened block's own tree is
# allowed for; CLOCK_BALANCE_OFFSETS_FAST gives the same at the fast corner.
#
# Pads and tree buffers of other flavours do not scale alike from SS to FF,
# so every decision is taken at both corners: the late arrival stands for the
# slow corner and the early arrival for the fast one, and a cell gets only as
# many pads as leave it within the target at both.

proc balance_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc balance_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc balance_distance {inst other} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
}

proc balance_sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# a sink's arrival at the slow corner (late) or the fast one (early), with
# its macro's offset
proc balance_arrival {iterm {corner late}} {
  global balance_offsets balance_offsets_fast
  set master [[[$iterm getInst] getMaster] getName]
  if {$corner eq "late"} {
    set arrival [sta::pin_property [balance_sta_pin $iterm] arrival_max_rise]
    if {[info exists balance_offsets($master)]} {
      set arrival [expr {$arrival + $balance_offsets($master)}]
    }
  } else {
    set arrival [sta::pin_property [balance_sta_pin $iterm] arrival_min_rise]
    if {[info exists balance_offsets_fast($master)]} {
      set arrival [expr {$arrival + $balance_offsets_fast($master)}]
    }
  }
  return $arrival
}

# tree cells by depth below the clock port, and the sinks below each cell
proc balance_walk {net depth} {
  global balance_depth balance_sinks
  set sinks {}
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [balance_output $inst]
    if {[balance_tree_cell $inst] && $output ne ""} {
      lappend balance_depth($depth) $inst
      set below [balance_walk [$output getNet] [expr {$depth + 1}]]
      set balance_sinks([$inst getName]) $below
      lappend sinks {*}$below
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_read_tree {port} {
  global balance_depth balance_sinks balance_all
  array unset balance_depth
  array unset balance_sinks
  set balance_all [balance_walk [[[ord::get_db_block] findBTerm $port] getNet] 0]
}

proc balance_latest {sinks corner} {
  set latest -1e9
  foreach iterm $sinks {
    set latest [expr {max($latest, [balance_arrival $iterm $corner])}]
  }
  return $latest
}

# pads that keep SINKS within both targets
proc balance_room {sinks} {
  global balance_target balance_pad_ps
  # A tree cell with no register or macro below it has nothing to balance.
  # Read as latest at -1e9, such a cell at depth 11 of clean-4's tree got a
  # thousand pads a round, and the next walk of the tree ran out of nesting.
  if {[llength $sinks] == 0} {
    return 0
  }
  set count 1000
  foreach corner {late early} {
    set room [expr {$balance_target($corner) - [balance_latest $sinks $corner]}]
    set count [expr {min($count, int(floor($room / $balance_pad_ps($corner))))}]
  }
  return $count
}

# span of the sinks at both corners; sets the targets when asked
proc balance_span {label {set_target 0}} {
  global balance_all balance_target
  foreach corner {late early} {
    set arrivals [lsort -real -index 0 [lmap iterm $balance_all {
      list [balance_arrival $iterm $corner] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    utl::info FLW 990 [format "clock balance %s, %s: %d sinks %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" \
      $label $corner [llength $arrivals] $earliest $first $latest $last [expr {$latest - $earliest}]]
    if {$set_target} {
      set balance_target($corner) $latest
    }
  }
}

# Pads are created on their cell's site and overlap until legalized, so each
# reading of the tree comes after a detailed placement. On top-route-12 the
# balance read 49.2 ps of skew at SS on the overlapping pads, and our
# clock-tree script 66.7 ps among the registers (with the 5% derate) once
# they were legalized.
proc balance_update {} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
}

# A buffer goes when its only load is another tree cell within SERIES_UM of
# it, or when it is the only load of a clock gate, whose drive then goes up
# to GATE_CELL. The distance keeps the repeaters of long branches.
proc balance_remove_series {series_um gate_cell} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [balance_clock_input $inst]
    set output [balance_output $inst]
    if {$input eq "" || $output eq "" || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set loads [balance_loads [$output getNet]]
    set driver [balance_driver [$input getNet]]
    set gate_root [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] &&
      [llength [balance_loads [$input getNet]]] == 1}]
    if {!$gate_root} {
      if {[llength $loads] != 1} {
        continue
      }
      set load_inst [[lindex $loads 0] getInst]
      if {![balance_tree_cell $load_inst] || [balance_output $load_inst] eq "" ||
          [balance_distance $inst $load_inst] > $series_um} {
        continue
      }
    }

    set upstream [$input getNet]
    set downstream [$output getNet]
    if {$gate_root} {
      $driver swapMaster [[ord::get_db] findMaster $gate_cell]
    }
    foreach load $loads {
      $load disconnect
    }
    $output disconnect
    $input disconnect
    foreach load $loads {
      $load connect $upstream
    }
    odb::dbNet_destroy $downstream
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# COUNT pads in series at (X, Y) from NET; returns the last pad's net
proc balance_pad_chain {net count master x y} {
  global balance_pad_count
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    incr balance_pad_count
    set out [odb::dbNet_create $block clk_pad_net_$balance_pad_count]
    $out setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clk_pad_$balance_pad_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net $out
  }
  return $net
}

proc balance_pad {inst count master} {
  set head [balance_clock_input $inst]
  lassign [$inst getLocation] x y
  set net [$head getNet]
  $head disconnect
  $head connect [balance_pad_chain $net $count $master $x $y]
}

# Sinks of one net that arrive early by whole pads move behind a chain of
# that many pads, one chain per count, so a long leaf net's near and far
# sinks end up together.
proc balance_pad_sinks {master} {
  global balance_all
  set groups [dict create]
  foreach iterm $balance_all {
    set count [balance_room [list $iterm]]
    if {$count >= 1} {
      dict lappend groups [list [$iterm getNet] $count] $iterm
    }
  }
  dict for {key sinks} $groups {
    lassign $key net count
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    foreach iterm $sinks {
      $iterm disconnect
    }
    set net [balance_pad_chain $net $count $master $x $y]
    foreach iterm $sinks {
      $iterm connect $net
    }
  }
  return [dict size $groups]
}

proc balance_clock_tree {} {
  global balance_offsets balance_offsets_fast balance_depth balance_sinks balance_pad_count balance_pad_ps
  array unset balance_offsets
  array set balance_offsets $::env(CLOCK_BALANCE_OFFSETS)
  array unset balance_offsets_fast
  array set balance_offsets_fast $::env(CLOCK_BALANCE_OFFSETS_FAST)
  set balance_pad_ps(late) $::env(CLOCK_BALANCE_PAD_PS)
  set balance_pad_ps(early) $::env(CLOCK_BALANCE_PAD_FAST_PS)
  set port $::env(CLOCK_BALANCE_PORT)
  set removed [balance_remove_series $::env(CLOCK_BALANCE_SERIES_UM) $::env(CLOCK_BALANCE_GATE_CELL)]
  utl::info FLW 991 "clock balance: $removed series buffers removed"

  balance_read_tree $port
  balance_update
  balance_span "after removal" 1
  set idle {}
  foreach {name below} [array get balance_sinks] {
    if {[llength $below] == 0} {
      lappend idle $name
    }
  }
  utl::info FLW 998 "clock balance: [llength $idle] tree cells without a sink below, left unpadded: [lrange [lsort $idle] 0 9]"

  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_PAD_CELL)]
  set balance_pad_count 0
  for {set depth 0} {[info exists balance_depth($depth)]} {incr depth} {
    for {set round 0} {$round < 3} {incr round} {
      # rooms first: a pad changes the timing of the cells beside it until the
      # parasitics are estimated again
      set plan {}
      foreach inst $balance_depth($depth) {
        set count [balance_room $balance_sinks([$inst getName])]
        if {$count >= 1} {
          lappend plan $inst $count
        }
      }
      if {[llength $plan] == 0} {
        break
      }
      foreach {inst count} $plan {
        balance_pad $inst $count $master
      }
      utl::info FLW 992 "clock balance depth $depth round $round: [expr {[llength $plan] / 2}] cells padded"
      balance_update
    }
  }
  balance_read_tree $port
  balance_update
  balance_span "after padding by cell"

  for {set round 0} {$round < 2} {incr round} {
    set groups [balance_pad_sinks $master]
    utl::info FLW 994 "clock balance sinks round $round: $groups groups of early sinks padded"
    if {$groups == 0} {
      break
    }
    balance_read_tree $port
    balance_update
  }
  utl::info FLW 993 "clock balance: $balance_pad_count pads of $::env(CLOCK_BALANCE_PAD_CELL)"
  balance_span "after padding"
}
