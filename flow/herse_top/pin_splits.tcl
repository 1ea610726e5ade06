# Nets whose wire ends on a gcell line inside a pin of their own

# Terminals of a master with a pin shape on a signal routing layer
proc routed_pin_terms {master_name} {
  global routed_pin_terms_cache
  if {[info exists routed_pin_terms_cache($master_name)]} {
    return $routed_pin_terms_cache($master_name)
  }
  set bottom [[ord::get_db_block] getMinRoutingLayer]
  set terms {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom} {
          lappend terms [$mterm getName]
        }
      }
    }
  }
  set routed_pin_terms_cache($master_name) [lsort -unique $terms]
  return $routed_pin_terms_cache($master_name)
}

# Pin shapes of an instance terminal in die coordinates
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch [$inst getOrient] {
        R0 {}
        MX {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        MY {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          error "pin_splits: orientation [$inst getOrient] of [$inst getName] is not handled"
        }
      }
      lappend shapes [list [$layer getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
        [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
  }
  return $shapes
}

# The detailed router cuts a wire where it crosses the edge of a routing
# window, and the cut stays in the database. Where the cut lies inside a pin
# of its own net and the pin's access points all lie across that edge, the
# next route's window on the same edge stops with DRT-1231, so such nets lose
# their wires ahead of the route and are routed again from their guides.
proc nets_split_on_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set on_line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set on_line_y($y) 1
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set terms [routed_pin_terms [[[$iterm getInst] getMaster] getName]]
      if {[lsearch -exact $terms [[$iterm getMTerm] getName]] >= 0} {
        lappend pins $iterm
      }
    }
    if {$pins eq {}} {
      continue
    }

    # segment ends without extension on a gcell line
    set ends {}
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 > $y1 - $y0} {
          foreach x [list $x0 $x1] {
            if {[info exists on_line_x($x)]} {
              lappend ends [list $layer $x [expr {($y0 + $y1) / 2}]]
            }
          }
        } else {
          foreach y [list $y0 $y1] {
            if {[info exists on_line_y($y)]} {
              lappend ends [list $layer [expr {($x0 + $x1) / 2}] $y]
            }
          }
        }
      }
    }
    if {$ends eq {}} {
      continue
    }

    set found ""
    foreach iterm $pins {
      foreach pin [pin_shapes $iterm] {
        lassign $pin layer pin_x0 pin_y0 pin_x1 pin_y1
        foreach end $ends {
          lassign $end end_layer x y
          if {$end_layer eq $layer && $x >= $pin_x0 && $x <= $pin_x1 && $y >= $pin_y0 && $y <= $pin_y1} {
            set found "($x $y) inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      utl::info FLW 995 "pin_splits: [$net getName] is cut at $found"
      lappend nets $net
    }
  }
  return $nets
}
