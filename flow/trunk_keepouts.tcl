# Temporary obstructions that hold the detailed router to the clock trunk rule. Each procedure returns the
# obstructions it made, which the caller removes before the database is written.

# STRAP HALOS
# The router keeps the trunk rule's double spacing to other nets' wires but only the minimum spacing to
# the supply straps, and put trunk wires on met4 0.43 um from them. An obstruction one minimum spacing wide
# lines every met4 strap on both sides. met4 carries a tenth of the routing, so the lost track beside each
# strap costs little.
proc strap_halos {} {
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer met4]
  set halo [$met4 getSpacing]
  set halos {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getDY] <= [$box getDX]} {
          continue
        }
        lappend halos [odb::dbObstruction_create $block $met4 [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
        lappend halos [odb::dbObstruction_create $block $met4 [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
      }
    }
  }
  puts "strap halos: [llength $halos] obstructions beside the met4 straps"
  return $halos
}

# PIN WINDOWS
# The met3 tracks lie on met1 tracks (floorplan), so a via stack from a cell pin reaches met3 straight up
# where a met2 track crosses a met3 track inside the pin. Where that track was taken, the detailed router reached
# the pin through a met2 jog from a track beside it, which is not pin access under the trunk rule. met2
# over the cell around the pin is obstructed but for a window of one via pad and its spacing at that
# crossing. The other pins of the cell keep their met2 access. With shoulders, a thin met3 strip on each
# neighbouring track also keeps other nets' wires, which the trunk's double spacing cannot pass, off the
# window.
# Points inside a pin's shapes where a met2 track crosses a met3 track.
proc pin_crossings {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set xs [tracks_between met2 x [$rect xMin] [$rect xMax]]
      set ys [tracks_between met3 y [$rect yMin] [$rect yMax]]
      foreach x $xs {
        foreach y $ys {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

proc tracks_between {layer direction low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set found {}
  for {set track [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]} {$track <= $high} {incr track $step} {
    lappend found $track
  }
  return $found
}

# The crossing where a trunk pin's via stack goes. An input takes the one nearest the middle of its pin.
# An output takes the one farthest from the cell's input crossing, first across the met3 tracks, so that
# the output's stack and wires keep off the input's track.
proc stack_point {iterm} {
  set points [pin_crossings $iterm]
  if {[llength $points] == 0} {
    return ""
  }
  set pin [$iterm getBBox]
  if {[$iterm isInputSignal]} {
    set middle_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    return [lrange [lindex [lsort -real -index 2 [lmap point $points {
      list {*}$point [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}]
    }]] 0] 0 1]
  }
  set input ""
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
      set input [stack_point $other]
    }
  }
  if {$input eq ""} {
    return [lindex $points 0]
  }
  lassign $input input_x input_y
  return [lrange [lindex [lsort -real -decreasing -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 1] - $input_y) * 1000.0 + abs([lindex $point 0] - $input_x)}]
  }]] 0] 0 1]
}

proc pin_window {iterm shoulders} {
  set block [ord::get_db_block]
  set met1 [[ord::get_db_tech] findLayer met1]
  set met2 [[ord::get_db_tech] findLayer met2]
  set met3 [[ord::get_db_tech] findLayer met3]
  set window_half [ord::microns_to_dbu 0.345]
  set clearance [ord::microns_to_dbu 0.3]
  set reach [ord::microns_to_dbu 0.92]
  set pin [$iterm getBBox]
  set point [stack_point $iterm]
  if {$point eq ""} {
    return {}
  }
  lassign $point x y
  set inst [$iterm getInst]
  set cell [$inst getBBox]
  set left [expr {max([$cell xMin], [$pin xMin] - $reach)}]
  set right [expr {min([$cell xMax], [$pin xMax] + $reach)}]
  set bottom [$cell yMin]
  set top [$cell yMax]
  set window [list [expr {$x - $window_half}] [expr {$y - $window_half}] [expr {$x + $window_half}] [expr {$y + $window_half}]]

  # The region is cut into a grid at the edges of the window and of the other pins grown by the
  # clearance, and every grid cell outside them is obstructed.
  set kept [list $window]
  foreach other [$inst getITerms] {
    if {$other eq $iterm || (![$other isInputSignal] && ![$other isOutputSignal])} {
      continue
    }
    set box [$other getBBox]
    lappend kept [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  # With shoulders, met1 gets the same cut between the supply rails, so that the net cannot run out of
  # the pin on met1 to a stack beyond it either.
  set made {}
  set rail_clearance [ord::microns_to_dbu 0.48]
  foreach layer [expr {$shoulders ? [list $met2 $met1] : [list $met2]}] {
    if {$layer eq $met1} {
      set low [expr {$bottom + $rail_clearance}]
      set high [expr {$top - $rail_clearance}]
    } else {
      set low $bottom
      set high $top
    }
    set xs [list $left $right]
    set ys [list $low $high]
    foreach box $kept {
      lassign $box x0 y0 x1 y1
      foreach value [list $x0 $x1] {
        if {$value > $left && $value < $right} {
          lappend xs $value
        }
      }
      foreach value [list $y0 $y1] {
        if {$value > $low && $value < $high} {
          lappend ys $value
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set middle_x [expr {($x0 + $x1) / 2.0}]
        set middle_y [expr {($y0 + $y1) / 2.0}]
        set free 0
        foreach box $kept {
          lassign $box a0 b0 a1 b1
          if {$middle_x > $a0 && $middle_x < $a1 && $middle_y > $b0 && $middle_y < $b1} {
            set free 1
            break
          }
        }
        if {!$free} {
          lappend made [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  if {$shoulders} {
    # Each strip lies twice the minimum spacing off the trunk's wire on the window's track.
    set strip [ord::microns_to_dbu 0.05]
    set near [ord::microns_to_dbu 0.765]
    set far [ord::microns_to_dbu 1.065]
    foreach side {-1 1} {
      set y0 [expr {$y + $side * $near}]
      set y1 [expr {$y + $side * $far}]
      lappend made [odb::dbObstruction_create $block $met3 [expr {$x - $strip}] [expr {min($y0, $y1)}] \
        [expr {$x + $strip}] [expr {max($y0, $y1)}]]
    }
  }
  return $made
}

# The trunk pins that get a window: inputs under a micron wide. Wider pins have room for a straight stack.
proc trunk_window_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getBBox] getDX] <= [ord::microns_to_dbu 1.0]}]
}
