# Balance of the slice's gated clock tree after the tree builder
#
# The builder balances the clock gates' branches against the free registers
# with chains of delay buffers at the branch roots, and the branches below the
# gates only by level count. On slice-signoff-3 the gates' clock pins came out
# 90.5 to 196.5 ps from the pin at SS and the registers 219.4 to 291.8 ps.
# We take out every buffer whose only load is another tree cell, so that each
# branch starts as early as the builder can make it, and then pad the tree from
# the top down: a cell whose whole subtree ends earlier than the latest sink by
# more than one pad gets pad buffers in series ahead of its clock input. Each
# depth is padded until none is left to pad before the next depth is read, so
# the pads at a depth see the real delay of the pads above them.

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

proc balance_sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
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

# tree cells by depth below the clock port, and the sink pins below each cell
proc balance_walk {net depth} {
  global balance_depth balance_sinks
  set sinks {}
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    set output [balance_output $inst]
    if {[balance_tree_cell $inst] && $output ne ""} {
      lappend balance_depth($depth) $inst
      set below [balance_walk [$output getNet] [expr {$depth + 1}]]
      set balance_sinks([$inst getName]) $below
      lappend sinks {*}$below
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc balance_read_tree {} {
  global balance_depth balance_sinks balance_all
  array unset balance_depth
  array unset balance_sinks
  set port [[ord::get_db_block] findBTerm $::env(SLICE_CLOCK_PORT)]
  set balance_all [balance_walk [$port getNet] 0]
}

proc balance_latest {sinks} {
  set latest -1e9
  foreach iterm $sinks {
    set latest [expr {max($latest, [sta::pin_property [balance_sta_pin $iterm] arrival_max_rise])}]
  }
  return $latest
}

proc balance_span {label} {
  global balance_all
  set arrivals [lsort -real -index 0 [lmap iterm $balance_all {
    list [sta::pin_property [balance_sta_pin $iterm] arrival_max_rise] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "clock balance %s: %d sinks %.1f ps (%s) to %.1f ps (%s), skew %.1f ps" $label [llength $arrivals] \
    $earliest $first $latest $last [expr {$latest - $earliest}]]
  return $latest
}

proc balance_update {} {
  estimate_parasitics -placement
  report_worst_slack -max
}

# series buffers out, each one's loads onto its input net
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [balance_clock_input $inst]
  set output [balance_output $inst]
  if {$input eq "" || $output eq ""} {
    continue
  }
  set loads [balance_loads [$output getNet]]
  if {[llength [[$output getNet] getBTerms]] > 0} {
    continue
  }

  # the root buffer of a gated branch, whose gate takes over its loads
  set driver [balance_driver [$input getNet]]
  set gate_root [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] &&
    [llength [balance_loads [$input getNet]]] == 1}]

  # or a buffer whose only load is another tree cell
  if {!$gate_root} {
    if {[llength $loads] != 1} {
      continue
    }
    set load_inst [[lindex $loads 0] getInst]
    if {![balance_tree_cell $load_inst] || [balance_output $load_inst] eq ""} {
      continue
    }
  }
  set upstream [$input getNet]
  set downstream [$output getNet]
  if {$gate_root} {
    [balance_driver $upstream] swapMaster [[ord::get_db] findMaster $::env(SLICE_CLOCK_GATE_ROOT_CELL)]
    set moved [balance_loads $downstream]
  } else {
    set moved [list [lindex $loads 0]]
  }
  foreach load $moved {
    $load disconnect
  }
  $output disconnect
  $input disconnect
  foreach load $moved {
    $load connect $upstream
  }
  odb::dbNet_destroy $downstream
  odb::dbInst_destroy $inst
  incr removed
}
puts "clock balance: $removed series buffers removed"

balance_read_tree
balance_update
set target [balance_span "after removal"]

# pads from the top down
set pad_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_PAD_CELL)]
set pad_ps $::env(SLICE_CLOCK_PAD_PS)
set pad_count 0
for {set depth 0} {[info exists ::balance_depth($depth)]} {incr depth} {
  for {set round 0} {$round < 3} {incr round} {
    # rooms first: a pad changes the timing of the cells beside it until the
    # parasitics are estimated again
    set plan {}
    foreach inst $::balance_depth($depth) {
      set room [expr {$target - [balance_latest $::balance_sinks([$inst getName])]}]
      set count [expr {int(floor($room / $pad_ps))}]
      if {$count >= 1} {
        lappend plan [list $inst $count $room]
      }
    }
    if {[llength $plan] == 0} {
      break
    }
    foreach entry $plan {
      lassign $entry inst count room
      puts [format "clock balance depth %d round %d: %s room %.1f ps, %d pads" $depth $round [$inst getName] $room $count]
      set head [balance_clock_input $inst]
      lassign [$inst getLocation] x y
      set net [$head getNet]
      $head disconnect
      for {set i 0} {$i < $count} {incr i} {
        incr pad_count
        set out [odb::dbNet_create $block clk_pad_net_$pad_count]
        $out setSigType CLOCK
        set buffer [odb::dbInst_create $block $pad_master clk_pad_$pad_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        set net $out
      }
      $head connect $net
    }
    balance_update
  }
}
puts "clock balance: $pad_count pad buffers of $::env(SLICE_CLOCK_PAD_CELL)"
balance_read_tree
balance_update
balance_span "after padding"
