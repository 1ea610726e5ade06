# Clock tree and near-critical paths of the routed top at one corner, for
# scripts/clock_trim_plan.py. Run through the flow's run target with
# CORNERS set to one corner (make clock-trim-plan does so). Writes
# TRIM_DUMP_DIR/tree_CORNER.tsv and paths_CORNER.tsv.
#
# tree_CORNER.tsv: one line a node of clk_core's network, from the port:
#   buffer NAME IN_PS OUT_PS ANCESTORS   a buffer, inverter or clock gate
#   sink PIN ARRIVAL_PS KIND ANCESTORS    a flop, SRAM, clock gate or slice pin
#   port clk_core ARRIVAL_PS              the earliest arrival on the port's net
# Arrivals are late arrivals of the rising edge without the SDC's 5% derate.
# paths_CORNER.tsv: launch clock, capture clock, startpoint, endpoint,
# slack (ps), for setup under 60 ps (slow) and hold under 40 ps (both).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "clock_trim_dump: CORNERS must name one corner, not '$corner'"
}
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
# arrivals are read only after a full timing update
report_worst_slack -max
report_worst_slack -min

proc dump_arrival {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock_trim_dump: no single pin $name"
  }
  return [expr {[sta::pin_property $pin arrival_max_rise] / 1.05}]
}

set out [open $::env(TRIM_DUMP_DIR)/tree_$corner.tsv w]
set block [ord::get_db_block]
# the port's own delay, as the clock-tree check counts it: the earliest
# arrival on the port's net
set port_arrival 1e9
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set port_arrival [expr {min($port_arrival, [dump_arrival [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
}
puts $out [format "port\tclk_core\t%.3f" $port_arrival]

proc dump_walk {net ancestors} {
  global out
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set names [string map {\\ {}} [join $ancestors " "]]
    if {$master eq "herse_slice"} {
      puts $out [format "sink\t%s\t%.3f\tslice\t%s" $pin [dump_arrival $pin] $names]
      continue
    }
    if {[string match fakeram* $master]} {
      puts $out [format "sink\t%s\t%.3f\tsram\t%s" $pin [dump_arrival $pin] $names]
      continue
    }
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      puts $out [format "sink\t%s\t%.3f\tflop\t%s" $pin [dump_arrival $pin] $names]
      continue
    }
    if {[string match ICG* $master]} {
      puts $out [format "sink\t%s\t%.3f\tgate\t%s" $pin [dump_arrival $pin] $names]
    }
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set out_pin "$name/[[$output getMTerm] getName]"
    puts $out [format "buffer\t%s\t%.3f\t%.3f\t%s" $name [dump_arrival $pin] [dump_arrival $out_pin] $names]
    dump_walk [$output getNet] [concat $ancestors [list [$inst getName]]]
  }
}
dump_walk [[$block findBTerm clk_core] getNet] {}
close $out

set out [open $::env(TRIM_DUMP_DIR)/paths_$corner.tsv w]
set kinds {min 40}
if {$corner eq "slow"} {
  set kinds {max 60 min 40}
}
foreach {kind limit} $kinds {
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 4 -slack_max $limit] {
    set launch [get_property $path_end startpoint_clock]
    set capture [$path_end target_clk]
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f" $kind \
      [expr {$launch eq "NULL" ? "none" : [get_full_name $launch]}] \
      [expr {$capture eq "NULL" ? "none" : [get_full_name $capture]}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end slack]]]
  }
}
close $out
utl::info FLW 990 "clock_trim_dump: tree and paths at $corner written to $::env(TRIM_DUMP_DIR)"
