# Placement of a patch's new cells on a routed design. The start cells and the wires of the held nets
# stay where they are, so each new cell takes free sites near its target where every signal pin keeps
# a way in past the held wires.

set forbidden [dict create]
set open_points 2

# HELD SHAPES
# met1 and met2 shapes of the nets that are not routed again, in tiles of 5 um, near the given points.
# A place outside those tiles is never taken as clear.
proc held_shapes {reroute points reach} {
  global held_tiles
  set block [ord::get_db_block]
  set tile [ord::microns_to_dbu 5.0]
  set near [dict create]
  foreach point $points {
    lassign $point x y
    for {set tx [expr {($x - $reach) / $tile}]} {$tx <= ($x + $reach) / $tile} {incr tx} {
      for {set ty [expr {($y - $reach) / $tile}]} {$ty <= ($y + $reach) / $tile} {incr ty} {
        dict set near $tx,$ty 1
      }
    }
  }
  set held_tiles [dict create]
  dict for {key value} $near {
    dict set held_tiles indexed,$key 1
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      set boxes {}
      if {[$shape isVia]} {
        foreach item [via_boxes $shape] {
          if {[lindex $item 0] in {met1 met2}} {
            lappend boxes $item
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {met1 met2}} {
          lappend boxes [list $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
      foreach item $boxes {
        lassign $item layer box
        lassign $box x0 y0 x1 y1
        set kept 0
        for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
          for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            if {[dict exists $near $tx,$ty]} {
              dict lappend held_tiles $layer,$tx,$ty $box
              set kept 1
            }
          }
        }
        incr count $kept
      }
    }
  }
  return $count
}

proc held_clear {layer box} {
  global held_tiles
  set tile [ord::microns_to_dbu 5.0]
  lassign $box x0 y0 x1 y1
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $held_tiles indexed,$tx,$ty]} {
        return 0
      }
      if {![dict exists $held_tiles $layer,$tx,$ty]} {
        continue
      }
      foreach other [dict get $held_tiles $layer,$tx,$ty] {
        lassign $other a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          return 0
        }
      }
    }
  }
  return 1
}

# PIN ACCESS
# A pin keeps a way in where a met1 track crosses it, at its middle or on a met2 track, and a contact's
# met1 pad there would stay minimum spacing clear of every held met1 shape. Two such points are asked
# for first, since the router's own rules reject some that pass this test, and one where a small cell
# finds no place with two.
proc pin_open {iterm} {
  set transform [[$iterm getInst] getTransform]
  set pad [ord::microns_to_dbu 0.285]
  set open 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ni {li1 met1}} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set xs [concat [expr {([$rect xMin] + [$rect xMax]) / 2}] [tracks_between met2 x [$rect xMin] [$rect xMax]]]
      foreach y [tracks_between met1 y [$rect yMin] [$rect yMax]] {
        foreach x $xs {
          if {[held_clear met1 [list [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]]} {
            incr open
            if {$open >= $::open_points} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

proc pins_open {inst} {
  # Metal1 inside the cell, as a flop has, must keep minimum spacing to the held met1 shapes too.
  set transform [$inst getTransform]
  set spacing [ord::microns_to_dbu 0.14]
  set shapes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met1"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    if {![held_clear met1 [list [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
        [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {![pin_open $iterm]} {
      return 0
    }
  }
  return 1
}

# FREE SITES
# Each row's spans taken by cells other than fill, sorted by their left edges, with the padding that the
# rule gives a cell.
proc row_spans {} {
  global row_lefts row_spans padded_masters
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] \
      [dict exists $padded_masters [[$inst getMaster] getName]]]
  }
  set row_lefts [dict create]
  set row_spans [dict create]
  dict for {y list} $spans {
    set list [lsort -integer -index 0 $list]
    dict set row_spans $y $list
    dict set row_lefts $y [lmap span $list {lindex $span 0}]
  }
}

proc span_free {y low high padded} {
  global row_lefts row_spans site_width
  if {![dict exists $row_spans $y]} {
    return 1
  }
  set spans [dict get $row_spans $y]
  set last [lsearch -bisect -integer [dict get $row_lefts $y] [expr {$high + 2 * $site_width - 1}]]
  for {set index $last} {$index >= 0 && $index >= $last - 3} {incr index -1} {
    lassign [lindex $spans $index] left right span_padded
    set gap [expr {($padded ? $site_width : 0) + ($span_padded ? $site_width : 0)}]
    if {$left < $high + $gap && $right > $low - $gap} {
      return 0
    }
  }
  return 1
}

proc take_span {y low high padded} {
  global row_lefts row_spans
  if {![dict exists $row_spans $y]} {
    dict set row_spans $y {}
    dict set row_lefts $y {}
  }
  set index [expr {[lsearch -bisect -integer [dict get $row_lefts $y] $low] + 1}]
  dict set row_spans $y [linsert [dict get $row_spans $y] $index [list $low $high $padded]]
  dict set row_lefts $y [linsert [dict get $row_lefts $y] $index $low]
}

# Areas where the router left a violation at a cell, which its later places keep off.
proc forbidden_at {name x0 y0 x1 y1} {
  global forbidden
  if {![dict exists $forbidden $name]} {
    return 0
  }
  foreach box [dict get $forbidden $name] {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# Nearest legal place to the cell's present location, row by row outward, where the sites are free and
# its pins open. Rows keep their own orientation.
proc place_near {inst reach} {
  global padded_masters site_width rows_by_y forbidden
  set master [$inst getMaster]
  set width [$master getWidth]
  set padded [dict exists $padded_masters [$master getName]]
  lassign [$inst getLocation] target_x target_y
  set best ""
  set best_cost 0
  foreach y [dict keys $rows_by_y] {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $reach || ($best ne "" && $dy >= $best_cost)} {
      continue
    }
    lassign [dict get $rows_by_y $y] row_low row_high orient
    set base [expr {$row_low + (($target_x - $row_low) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {$best ne "" && $dy + $step * $site_width >= $best_cost} {
        break
      }
      foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
        if {$x < $row_low || $x + $width > $row_high || ![span_free $y $x [expr {$x + $width}] $padded]} {
          continue
        }
        if {[forbidden_at [$inst getName] $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]} {
          continue
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[pins_open $inst]} {
          set best [list $x $y $orient]
          set best_cost [expr {$dy + abs($x - $target_x)}]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_span $y $x [expr {$x + $width}] $padded
  return 1
}

proc place_new_cells {insts reach} {
  global padded_masters site_width rows_by_y rule_padded_masters
  set block [ord::get_db_block]
  set padded_masters [dict create sky130_fd_sc_hd__conb_1 1]
  foreach name $rule_padded_masters {
    dict set padded_masters $name 1
  }
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
  }
  foreach inst $insts {
    $inst setPlacementStatus NONE
  }
  row_spans
  set failed {}
  foreach inst $insts {
    set ::open_points 2
    if {![place_near $inst $reach]} {
      set ::open_points 1
      if {![place_near $inst $reach]} {
        lappend failed [$inst getName]
      }
    }
  }
  set ::open_points 2
  return $failed
}
