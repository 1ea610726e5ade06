# Mover fence for global placement
#
# Left free, the placer splits the state mover and the state-access unit
# across the third activation SRAM. The SRAM blocks M1 to M4, so their nets
# then pile onto M6 over it, where clean-4's detailed route stalled. An
# inclusive region between the second and third SRAM holds both units during
# global placement. flow/herse_top/place_unfence.tcl removes it before
# detailed placement, because the legalizer will not place the repair
# buffers that land inside it (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_MOVER_FENCE) x0 y0 x1 y1

# the box must stay in the gap between the SRAMs and between the slice rows
set west ""
set east ""
set south 0
set north 1e9
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} name
  set box [$inst getBBox]
  if {[string match {*g_column\[1\]*u_ram*} $name]} {
    set west [expr {double([$box xMax]) / $dbu}]
  } elseif {[string match {*g_column\[2\]*u_ram*} $name]} {
    set east [expr {double([$box xMin]) / $dbu}]
  } elseif {[[$inst getMaster] getName] eq "herse_slice"} {
    if {[$box yMin] < 150 * $dbu} {
      set south [expr {max($south, double([$box yMax]) / $dbu)}]
    } else {
      set north [expr {min($north, double([$box yMin]) / $dbu)}]
    }
  }
}
if {$west eq "" || $east eq "" || $x0 < $west || $x1 > $east || $y0 < $south || $y1 > $north} {
  utl::error FLW 960 "place_fence: box $x0 $y0 $x1 $y1 is not inside the gap $west $south $east $north"
}

set region [odb::dbRegion_create $block mover_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region mover_fence]
set count 0
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} name
  if {[string match u_tile_fetch/u_mover/* $name] || [string match u_state_access/* $name]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 961 "place_fence: no mover or state-access cells found"
}
utl::info FLW 962 "place_fence: $count cells fenced in $x0 $y0 $x1 $y1 um"
