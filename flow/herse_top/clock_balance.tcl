# Leaf placement and balance of the top's clock branches after the tree builder
#
# The tree builder places the leaf buffers of a gated branch on the points of
# its H-tree, not at their registers: on top-route-5 one leaf buffer stood
# 50 um west and 30 um south of its nine registers, whose clock pins saw
# 199.6 ps of slew at TT against 60 ps. relocate_leaf_buffers moves every
# buffer that drives registers to the centre of those registers, with the
# builder's dummy loads on its net.
#
# The tree builder puts the clock gates on one tree and the free registers on
# another, and gives the free tree delay buffers at its root to match the gated
# branches on average. On top-synth-5's placement the gates' clock inputs came
# out between 452.8 and 628.6 ps at SS, and the registers between 554.1 and
# 715.3 ps: 2,169 of 9,482 registers lay more than 45.45 ps from the mean.
#
# This pass works in two levels, each on the placement estimate at the slow
# corner:
# - gates: the registers behind one clock gate form a group, and so do the
#   free registers below one split buffer (cts_post.tcl);
# - leaves: the registers on one leaf net form a group, under a gate or free.
# The target is the median arrival of the registers. A group earlier than the
# target by more than TOP_CLOCK_BALANCE_TOL_PS gets delay buffers in series
# ahead of its head pin (the gate's clock pin, the split buffer's or the leaf
# buffer's input). A gate or split group later than the target by more than
# that moves its head pin to an earlier clock net nearby of the same gating
# that has fewer than TOP_CLOCK_BALANCE_MAX_LOADS loads, and is padded in a
# later round if it is then early. Clock buffers left without a load are removed.
# Leaves move only with TOP_CLOCK_BALANCE_LEAF_MOVES=1: on top-synth-5's
# placement three rounds of leaf moves took the registers more than 45.45 ps
# from the mean from 183 to 1,152, since each moved leaf loads an upper net
# and delays the other leaves below it.

# instance, net and pin helpers
proc cb_sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cb_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc cb_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# gating of a net: the clock gate that drives it, directly or through
# buffers, or FREE
proc cb_gating {net} {
  global cb_gating_cache
  set key [$net getName]
  if {[info exists cb_gating_cache($key)]} {
    return $cb_gating_cache($key)
  }
  set result FREE
  set driver [cb_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[cb_is_gate $inst]} {
      set result [$inst getName]
    } else {
      set input [cb_clock_input $inst]
      if {$input ne ""} {
        set result [cb_gating [$input getNet]]
      }
    }
  }
  set cb_gating_cache($key) $result
  return $result
}

# clock port at the root of a net
proc cb_root {net} {
  global cb_root_cache
  set key [$net getName]
  if {[info exists cb_root_cache($key)]} {
    return $cb_root_cache($key)
  }
  set result ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [[lindex $bterms 0] getName]
  } else {
    set driver [cb_driver $net]
    if {$driver ne ""} {
      set input [cb_clock_input [$driver getInst]]
      if {$input ne ""} {
        set result [cb_root [$input getNet]]
      }
    }
  }
  set cb_root_cache($key) $result
  return $result
}

# the split buffer (cts_post.tcl) nearest above a free net, or ""
proc cb_split_head {net} {
  global cb_split_cache
  set key [$net getName]
  if {[info exists cb_split_cache($key)]} {
    return $cb_split_cache($key)
  }
  set result ""
  set driver [cb_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match clk_split_* [$inst getName]]} {
      set result [$inst getName]
    } elseif {![cb_is_gate $inst]} {
      set input [cb_clock_input $inst]
      if {$input ne ""} {
        set result [cb_split_head [$input getNet]]
      }
    }
  }
  set cb_split_cache($key) $result
  return $result
}

proc cb_arrival {pin} {
  return [sta::pin_property $pin arrival_max_rise]
}

proc cb_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# registers of clk_core: clock pin, leaf driver instance, gate or FREE
proc cb_registers {} {
  set block [ord::get_db_block]
  set result {}
  foreach pin [sta::all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref] || $ref eq "herse_slice" || [string match fakeram* $ref]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [cb_driver $net]
    if {$driver eq ""} {
      continue
    }
    lappend result [list $pin [$driver getInst] [cb_gating $net] [cb_arrival $pin] [cb_split_head $net]]
  }
  return $result
}

proc cb_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

# padding: COUNT buffers in series ahead of the head pin HEAD
proc cb_pad {head count tag} {
  global cb_pad_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)]
  set inst [$head getInst]
  lassign [$inst getLocation] x y
  set net [$head getNet]
  $head disconnect
  for {set i 0} {$i < $count} {incr i} {
    incr cb_pad_index
    set out [odb::dbNet_create $block clk_balance_net_$cb_pad_index]
    $out setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clk_balance_$cb_pad_index]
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

# candidate nets for moving a head pin: clock nets of clk_core driven by a
# buffer or gate, with their gating, driver arrival and driver location
proc cb_candidates {} {
  global cb_loads
  array unset cb_loads
  set block [ord::get_db_block]
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    if {[string match clk_core_slices* $name] || [string match clk_balance_net_* $name]} {
      continue
    }
    set driver [cb_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set pin [cb_sta_pin $driver]
    if {$pin eq ""} {
      continue
    }
    if {[cb_root $net] ne "clk_core"} {
      continue
    }
    lassign [cb_location $inst] x y
    lappend result [list $net [cb_gating $net] [cb_arrival $pin] $x $y $inst]
    set cb_loads([$net getName]) [expr {[llength [$net getITerms]] - 1}]
  }
  return $result
}

# nets below an instance, through buffers: a head must not move onto them
proc cb_below {inst} {
  set result [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $result [$net getName]]} {
        continue
      }
      dict set result [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set master [[[$load getInst] getMaster] getName]
          if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
  return $result
}

# move head pin HEAD (now late by LATE ps at its group) to the nearest net of
# gating GATING whose driver's output arrives early enough
proc cb_move {head late gating candidates} {
  global cb_loads
  set inst [$head getInst]
  set pin [cb_sta_pin $head]
  set wanted [expr {[cb_arrival $pin] - $late}]
  lassign [cb_location $inst] x y
  set below [cb_below $inst]
  # the latest net within reach that is still early enough, so that little
  # padding is left to add
  set best ""
  set best_arrival -1e9
  foreach candidate $candidates {
    lassign $candidate net net_gating arrival cx cy driver
    if {$net_gating ne $gating || [dict exists $below [$net getName]] || $net eq [$head getNet]} {
      continue
    }
    if {$cb_loads([$net getName]) >= $::env(TOP_CLOCK_BALANCE_MAX_LOADS)} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $::env(TOP_CLOCK_BALANCE_REACH_UM)} {
      continue
    }
    # the wire to the new driver: TOP_CLOCK_BALANCE_WIRE_PS per um on the estimate
    set estimate [expr {$arrival + $distance * $::env(TOP_CLOCK_BALANCE_WIRE_PS)}]
    if {$estimate > $wanted} {
      continue
    }
    if {$estimate > $best_arrival} {
      set best $net
      set best_arrival $estimate
    }
  }
  if {$best eq ""} {
    return 0
  }
  $head disconnect
  $head connect $best
  incr cb_loads([$best getName])
  return 1
}

# clock buffers that drive nothing, removed until none is left
proc cb_remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq ""} {
        continue
      }
      set input [cb_clock_input $inst]
      if {$input eq ""} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      lappend dead $inst
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# groups at one level: key -> {head iterm, gating of the head's net, arrivals}
proc cb_groups {registers level} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach register $registers {
    lassign $register pin driver gating arrival split
    if {$level eq "gate"} {
      if {$gating ne "FREE"} {
        set inst [$block findInst $gating]
      } elseif {$split ne ""} {
        set inst [$block findInst $split]
      } else {
        continue
      }
    } else {
      set inst $driver
    }
    set key [$inst getName]
    if {![dict exists $groups $key]} {
      set head [cb_clock_input $inst]
      if {$head eq ""} {
        continue
      }
      dict set groups $key [list $head [cb_gating [$head getNet]] {}]
    }
    set entry [dict get $groups $key]
    lset entry 2 [concat [lindex $entry 2] [list $arrival]]
    dict set groups $key $entry
  }
  return $groups
}

proc cb_target {registers} {
  set arrivals [lsort -real [lmap register $registers {lindex $register 3}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc cb_report {registers label} {
  set arrivals [lmap register $registers {lindex $register 3}]
  set mean [cb_mean $arrivals]
  set over 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > $::env(TOP_CLOCK_BALANCE_WINDOW_PS)} {
      incr over
    }
  }
  utl::info FLW 980 [format "clock_balance %s: %d registers %.1f to %.1f ps around %.1f, %d over %.1f ps" \
    $label [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $over $::env(TOP_CLOCK_BALANCE_WINDOW_PS)]
}

proc cb_refresh {} {
  global cb_gating_cache cb_root_cache cb_split_cache
  array unset cb_gating_cache
  array unset cb_root_cache
  array unset cb_split_cache
  detailed_placement
  estimate_parasitics -placement
}

proc balance_clock_branches {} {
  global cb_pad_index
  if {![info exists cb_pad_index]} {
    set cb_pad_index 0
  }
  set tolerance $::env(TOP_CLOCK_BALANCE_TOL_PS)
  set step $::env(TOP_CLOCK_PAD_PS)
  cb_refresh
  set registers [cb_registers]
  cb_report $registers before
  set target [cb_target $registers]
  foreach level {gate gate gate leaf leaf leaf} {
    set groups [cb_groups $registers $level]
    set candidates [cb_candidates]
    set padded 0
    set moved 0
    set stuck 0
    dict for {key entry} $groups {
      lassign $entry head gating arrivals
      set offset [expr {$target - [cb_mean $arrivals]}]
      if {$offset > $tolerance} {
        # rounded down: a group padded too far would have to move again
        cb_pad $head [expr {max(1, int($offset / $step))}] $key
        incr padded
      } elseif {$offset < -$tolerance && ($level eq "gate" || $::env(TOP_CLOCK_BALANCE_LEAF_MOVES))} {
        if {[cb_move $head [expr {-$offset}] $gating $candidates]} {
          incr moved
        } else {
          incr stuck
        }
      }
    }
    set removed [cb_remove_unloaded]
    cb_refresh
    set registers [cb_registers]
    utl::info FLW 981 [format "clock_balance %s round: target %.1f ps, %d groups padded, %d moved, %d late without a nearer net, %d unloaded buffers removed" \
      $level $target $padded $moved $stuck $removed]
    cb_report $registers $level
  }
}

# leaf buffers to the centre of their registers
proc relocate_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [cb_clock_input $inst]
    if {$input eq ""} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set dummies {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[string match clkload* [$load_inst getName]]} {
        lappend dummies $load_inst
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lassign [$load_inst getLocation] x y
        set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
        set sum_y [expr {$sum_y + $y + [$master getHeight] / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {round($sum_x / $count - [[$inst getMaster] getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
    incr moved
  }
  return $moved
}
