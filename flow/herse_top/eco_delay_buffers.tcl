# Pure delay buffers ahead of late registers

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

# The builder balances gated branches against the register tree with chains
# of buffers on its own wire estimate. Where a branch's registers are still
# late on the extracted wires, buffers of such a chain that serve only late
# registers and stand within a few um of their driver and load come out,
# about 17 ps each at SS. The wires change, so this runs ahead of the
# rerouting and is judged on the second extraction.
# The removal leaves the removed buffers' pins in the extracted networks,
# which the timer trips over (an assertion in its edge table) until the
# second extraction is read, so no timing query comes between.
if {$::env(ECO_NEW_CELLS)} {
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
}
