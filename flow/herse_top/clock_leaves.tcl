# Leaf buffers beside their registers
#
# The tree builder places the leaf buffers of a gated branch on the points of
# its H-tree, not at their registers: on top-route-5 one leaf buffer stood
# 50 um west and 30 um south of its nine registers, whose clock pins saw
# 199.6 ps of slew at TT against 60 ps. relocate_leaf_buffers moves every
# buffer that drives registers to the centre of those registers, with the
# builder's dummy loads on its net.

proc cb_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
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
