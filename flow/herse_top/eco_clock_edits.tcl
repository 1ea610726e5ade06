# Clock buffers taken out or put in on the extracted arrivals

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
  new_clock_buffer $::env(CLOCK_BALANCE_PAD_CELL) clk_eco_pad $x $y $net $output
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

proc edit_kind {line} {
  return [lindex [split $line " "] 0]
}

proc edit_name {line} {
  return [string range $line [expr {[string first " " $line] + 1}] end]
}

# route_eco.tcl reads the count of edits
set clock_edits 0
if {$::env(TOP_ECO_CLOCK)} {
  corner_spread before
  set ::clock_eco_index 0
  set tree $::env(RESULTS_DIR)/5_4_eco_clock_tree.tsv

  # the tree, arrivals and near-critical paths for clock_eco.py
  set file [open $tree w]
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
    if {[string match clk_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(CLOCK_BALANCE_PAD_CELL)} {
      lassign [corner_arrivals [get_pins [$inst getName]/A]] in_late in_early
      lassign [corner_arrivals [get_pins [$inst getName]/Y]] out_late out_early
      lappend slow [expr {$out_late - $in_late}]
      lappend fast [expr {$out_early - $in_early}]
    }
  }
  if {[llength $slow] == 0} {
    error "route_eco: no $::env(CLOCK_BALANCE_PAD_CELL) pads to measure"
  }
  set middle [expr {[llength $slow] / 2}]
  puts $file [format "pad\t%.3f\t%.3f" [lindex [lsort -real $slow] $middle] [lindex [lsort -real $fast] $middle]]
  close $file

  set edits [exec python3 $::env(HERSE_ROOT)/flow/herse_top/clock_eco.py $tree $::skew_limit \
    $::env(TOP_ECO_CLOCK_MARGIN_PS) $::env(TOP_ECO_CLOCK_EDITS) $::env(TOP_ECO_CLOCK_SETUP_FLOOR_PS) \
    $::env(TOP_ECO_CLOCK_HOLD_FLOOR_PS) 2>@ stderr]

  # registers more than TOP_ECO_FAR_UM from their leaf, in groups of nearby
  # registers with the leaf's name
  set groups [dict create]
  foreach pin $::sinks {
    set leaf [driver_of $pin]
    set register [sta::sta_to_db_inst [$pin instance]]
    if {[distance $leaf $register] > $::env(TOP_ECO_FAR_UM)} {
      dict lappend groups [$leaf getName] [sta::sta_to_db_pin $pin]
    }
  }
  set far {}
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
      lappend far [list $leaf $near]
      set pins $rest
    }
  }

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
