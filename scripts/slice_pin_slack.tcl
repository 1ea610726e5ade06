# Setup slack at every slice input of the routed top, with the slices as their
# Liberty view or flat from their own netlist and SPEF (run by sta)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set flat [setting PINS_FLAT 0]
set mode [setting PINS_MODE func]
set out [setting PINS_OUT slice_pins.txt]
set root [setting HERSE_ROOT [pwd]]
set sdc $root/flow/herse_top/$mode.sdc
set slice_netlist $::env(PINS_SLICE_V)
set slice_spef $::env(PINS_SLICE_SPEF)
set slice_view $::env(PINS_SLICE_LIB)
set top_netlist $::env(PINS_TOP_V)
set top_spef $::env(PINS_TOP_SPEF)

# A script error leaves no report behind and ends the session with exit 1.
if {[catch {

  # inputs
  foreach file [list {*}$::env(PINS_LIBS) $top_netlist $top_spef $sdc] {
    if {![file readable $file]} { error "missing $file" }
  }
  foreach file [expr {$flat ? [list $slice_netlist $slice_spef] : [list $slice_view]}] {
    if {![file readable $file]} { error "missing $file" }
  }

  # design
  suppress_msg 1212
  foreach library $::env(PINS_LIBS) { read_liberty $library }
  if {$flat} {
    read_verilog $slice_netlist
  } else {
    read_liberty $slice_view
  }
  read_verilog $top_netlist
  link_design herse_top
  read_spef $top_spef
  set slices {}
  foreach cell [get_cells u_slice*] { lappend slices [get_full_name $cell] }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != 8} { error "[llength $slices] slice instances, expected 8" }
  if {$flat} {
    foreach slice $slices { read_spef -path $slice $slice_spef }
  }

  # constraints as flat timing reads them
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

  # Flat, a slice pin is hierarchical and has no slack of its own, so the pin
  # takes the worst slack and slew of the cell inputs on its net inside the slice.
  set report [open $out w]
  set listed 0
  foreach slice $slices {
    foreach pin [get_pins $slice/* -filter "direction == input"] {
      set name [get_full_name $pin]
      # the view lists the supply pins as inputs
      if {[get_name $pin] in {VDD VSS}} continue
      if {$flat} {
        set slack INF
        set slew 0
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
          set load_slack [get_property $load slack_max]
          if {[string is double -strict $load_slack] && ($slack eq "INF" || $load_slack < $slack)} {
            set slack $load_slack
            set slew [get_property $load slew_max]
          }
        }
      } else {
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
      }
      puts $report "$name $slack $slew"
      incr listed
    }
  }
  close $report
  puts "slice_pins: [expr {$flat ? "flat" : "view"}] $mode, $listed pins in $out"

} error]} {
  file delete -force $out
  puts "slice_pins: $error"
  exit 1
}
