# Placement and detailed route of what the repair changed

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

source $::env(HERSE_ROOT)/flow/herse_top/pin_splits.tcl

# New and resized cells of a round are placed with a site free on each side,
# the nets whose pins changed or moved lose their wires, and the incremental
# global router gives them guides. Nets cut on a pin of their own lose their
# wires too (pin_splits.tcl). Returns the count of nets to route.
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
  set split [dict create]
  foreach net [nets_split_on_pins] {
    dict set split [$net getName] 1
  }
  utl::info FLW 996 "route_eco: [dict size $split] nets cut on a pin of their own"
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [net_pins $net] || [dict exists $resized $name]
        || [dict exists $split $name]} {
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

# Detailed route of the guided nets, then an extraction of the result
proc route_and_extract {tag} {
  set block [ord::get_db_block]
  drop_clock_rules
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${tag}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # An ECO route can stop on a pin without access point (DRT-1231) on a net
  # that the repair did not touch, where an older route left its wire cut on
  # that pin (pin_splits.tcl). place_and_guide routes such nets again, so
  # the stop is not expected. Should it come anyway, the pin's cell is placed
  # again at least three sites from its neighbours, and its nets get new
  # guides and routes.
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
