# Timing reads and netlist walks of the post-route stage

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

# Clock arrivals at SS and FF without the derates: in this session the
# late arrival is the slow corner's and the early one the fast corner's.
proc corner_arrivals {pin} {
  return [list [expr {[sta::pin_property $pin arrival_max_rise] / 1.05}] \
    [expr {[sta::pin_property $pin arrival_min_rise] / 0.95}]]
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

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}
