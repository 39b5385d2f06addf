source [file join [file dirname [info script]] trunk_runs.tcl]
source [file join [file dirname [info script]] trunk_keepouts.tcl]

# STACK MODEL
# A trunk pin is reached by a straight stack of L1M1_PR, M1M2_PR and M2M3_PR at a met2/met3 crossing,
# and every other pin by L1M1_PR and M1M2_PR at a met2/met1 crossing. Pads are kept per layer as half
# sizes, the larger of the two vias' pads where both have one.
proc via_pads {names} {
  set pads [dict create]
  foreach name $names {
    foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {li1 met1 met2 met3}} {
        continue
      }
      set half_x [expr {max(-[$box xMin], [$box xMax])}]
      set half_y [expr {max(-[$box yMin], [$box yMax])}]
      if {[dict exists $pads $layer]} {
        lassign [dict get $pads $layer] old_x old_y
        set half_x [expr {max($half_x, $old_x)}]
        set half_y [expr {max($half_y, $old_y)}]
      }
      dict set pads $layer [list $half_x $half_y]
    }
  }
  return $pads
}
set trunk_stack [via_pads {L1M1_PR M1M2_PR M2M3_PR}]
set pin_stack [via_pads {L1M1_PR M1M2_PR}]
set stack_spacing [dict create]
foreach layer {met1 met2 met3} {
  dict set stack_spacing $layer [[[ord::get_db_tech] findLayer $layer] getSpacing]
}
set site_reach [ord::microns_to_dbu 0.8]

proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
set met2_grid [track_grid met2 x]
set met1_grid [track_grid met1 y]
set met3_grid [track_grid met3 y]

proc on_grid {grid low high} {
  lassign $grid origin step
  set found {}
  for {set value [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]} {$value <= $high} {incr value $step} {
    lappend found $value
  }
  return $found
}

# PIN SHAPES
# Shapes of a pin on its lowest layer and the met1 shapes of a cell, placed. Cached by location and
# orientation, because the search moves one cell at a time.
set shape_cache [dict create]
proc placed_key {inst} {
  return "[$inst getId],[join [$inst getLocation] ,],[$inst getOrient]"
}

proc pin_shapes {iterm} {
  global shape_cache
  set key "[placed_key [$iterm getInst]],[[$iterm getMTerm] getName]"
  if {[dict exists $shape_cache $key]} {
    return [dict get $shape_cache $key]
  }
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set lowest [expr {"li1" in [lmap shape $shapes {lindex $shape 0}] ? "li1" : "met1"}]
  set shapes [lmap shape $shapes {expr {[lindex $shape 0] eq $lowest ? $shape : [continue]}}]
  dict set shape_cache $key $shapes
  return $shapes
}

# met1 shapes of a cell that are not signal pins: rails and obstructions.
proc cell_met1 {inst} {
  global shape_cache
  set key "[placed_key $inst],met1"
  if {[dict exists $shape_cache $key]} {
    return [dict get $shape_cache $key]
  }
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
  }
  set transform [$inst getTransform]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "met1"} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend shapes [list met1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  dict set shape_cache $key $shapes
  return $shapes
}

# Points of a pin where a stack lands with its lowest pad inside one shape of the pin: met2/met3
# crossings for a trunk pin, met2/met1 crossings for any other.
proc landing_points {iterm trunk} {
  global met2_grid met1_grid met3_grid trunk_stack pin_stack
  set rows [expr {$trunk ? $met3_grid : $met1_grid}]
  set points {}
  foreach shape [pin_shapes $iterm] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "li1"} {
      lassign [dict get $trunk_stack li1] half_x half_y
    } else {
      # The M1M2_PR pad encloses its cut, so a met1 pin needs only the cut's centre on it.
      set half_x 0
      set half_y 0
    }
    foreach x [on_grid $met2_grid [expr {$x0 + $half_x}] [expr {$x1 - $half_x}]] {
      foreach y [on_grid $rows [expr {$y0 + $half_y}] [expr {$y1 - $half_y}]] {
        if {[list $x $y] ni $points} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

proc pad_boxes {point stack} {
  lassign $point x y
  set boxes {}
  dict for {layer half} $stack {
    if {$layer eq "li1"} {
      continue
    }
    lassign $half half_x half_y
    lappend boxes [list $layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
  }
  return $boxes
}

# Whether two lists of shapes keep every layer's minimum spacing, measured across corners.
proc apart {boxes others} {
  global stack_spacing
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer a0 b0 a1 b1
      if {$layer ne $other_layer} {
        continue
      }
      set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
      set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
      if {hypot($dx, $dy) < [dict get $stack_spacing $layer]} {
        return 0
      }
    }
  }
  return 1
}

# CELL INDEX
# Cells by row and 10 um bin, so that the neighbours of a pin are found without a walk of the block.
set bin_width [ord::microns_to_dbu 10]
proc index_cells {} {
  global cell_bins
  set cell_bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    index_cell $inst add
  }
}

proc cell_keys {inst} {
  global bin_width row_height row_base
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $row_base) / $row_height}]
  set keys {}
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    lappend keys $row,$bin
  }
  return $keys
}

proc index_cell {inst action} {
  global cell_bins
  foreach key [cell_keys $inst] {
    if {$action eq "add"} {
      dict lappend cell_bins $key $inst
    } elseif {[dict exists $cell_bins $key]} {
      dict set cell_bins $key [lsearch -all -inline -not -exact [dict get $cell_bins $key] $inst]
    }
  }
}

# Cells whose outline comes within the reach of a box.
proc cells_near {box reach} {
  global cell_bins bin_width row_height row_base
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  set found {}
  for {set row [expr {($y0 - $row_base) / $row_height}]} {$row <= ($y1 - $row_base) / $row_height} {incr row} {
    for {set bin [expr {$x0 / $bin_width - 1}]} {$bin <= $x1 / $bin_width} {incr bin} {
      if {![dict exists $cell_bins $row,$bin]} {
        continue
      }
      foreach inst [dict get $cell_bins $row,$bin] {
        set outline [$inst getBBox]
        if {[$outline xMin] <= $x1 && [$outline xMax] >= $x0 && [$outline yMin] <= $y1 && [$outline yMax] >= $y0 \
            && $inst ni $found} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

# TRUNK PINS
# Trunk nets are found by the walk of the trunk rule: a net that drives a buffer or inverter input.
proc tree_trunk_nets {} {
  global block
  set frontier {}
  foreach port {clk_core clk_adc clk_reg} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set trunk {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set drives_tree 0
    foreach iterm [clock_loads $net] {
      if {[is_tree_stage $iterm]} {
        set drives_tree 1
      }
      if {[is_tree_stage $iterm] || [is_clock_gate [$iterm getInst]]} {
        set output [output_of [$iterm getInst]]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
    if {$drives_tree} {
      lappend trunk $net
    }
  }
  return $trunk
}

proc stage_class {iterm} {
  global trunk_of
  set inst [$iterm getInst]
  set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
  if {[is_clock_gate $inst]} {
    return "gate $direction"
  }
  if {[string match clock_delay_* [$inst getName]]} {
    return "delay buffer $direction"
  }
  if {[string match clock_mid_* [$inst getName]]} {
    return "mid inverter $direction"
  }
  if {![dict exists $trunk_of [[output_of $inst] getNet]]} {
    return "leaf $direction"
  }
  return "tap $direction"
}

# The route stage opens a met2 window at the stack point of every narrow trunk input, so such a pin has
# exactly that crossing. Other trunk pins may use any crossing, the stack point first.
proc trunk_points {iterm} {
  set points [landing_points $iterm 1]
  set first [stack_point $iterm]
  if {[trunk_window_pin $iterm]} {
    return [expr {$first in $points ? [list $first] : {}}]
  }
  if {$first in $points} {
    set points [concat [list $first] [lsearch -all -inline -not -exact $points $first]]
  }
  return $points
}

# Signal pins with a net within reach of a point, other than the pin itself.
proc pins_near {iterm point skip} {
  global site_reach
  lassign $point x y
  set pins {}
  foreach inst [cells_near [list $x $y $x $y] $site_reach] {
    if {$inst in $skip} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] - $site_reach <= $x && [$box xMax] + $site_reach >= $x \
          && [$box yMin] - $site_reach <= $y && [$box yMax] + $site_reach >= $y} {
        lappend pins $other
      }
    }
  }
  return $pins
}

# Under a strap the supply via stacks leave a met3 pad at every rail, and a trunk wire on the two met3
# tracks next to a rail comes closer to it than the trunk rule's double spacing wherever it leaves the
# stack. A point is clear when a met3 wire of twice the spacing each way from it keeps that spacing to
# every supply shape on met3.
proc clear_of_supply_pads {point} {
  global supply_bin_size supply_shapes
  set met3 [[ord::get_db_tech] findLayer met3]
  set reach [expr {2 * [$met3 getSpacing]}]
  set half [expr {[$met3 getWidth] / 2}]
  lassign $point x y
  set wire [list [expr {$x - $reach}] [expr {$y - $half}] [expr {$x + $reach}] [expr {$y + $half}]]
  for {set i [expr {($x - 2 * $reach) / $supply_bin_size}]} {$i <= ($x + 2 * $reach) / $supply_bin_size} {incr i} {
    for {set j [expr {($y - $reach) / $supply_bin_size}]} {$j <= ($y + $reach) / $supply_bin_size} {incr j} {
      if {![dict exists $supply_shapes met3,$i,$j]} {
        continue
      }
      foreach rect [dict get $supply_shapes met3,$i,$j] {
        if {[box_distance $wire $rect] < $reach} {
          return 0
        }
      }
    }
  }
  return 1
}

# A stack point is clean when its met3 wire can keep clear of the supply pads, its pads keep minimum
# spacing from the rails and obstructions of the cells around it, and every other pin within reach keeps
# a stack point of its own clear of it: its chosen point if it is a trunk pin that has one, else any of
# its landing points.
proc clean_at {iterm point skip} {
  global trunk_stack pin_stack site_reach trunk_of chosen
  if {![clear_of_supply_pads $point]} {
    return 0
  }
  set pads [pad_boxes $point $trunk_stack]
  lassign $point x y
  foreach inst [cells_near [list $x $y $x $y] $site_reach] {
    if {$inst ni $skip && ![apart $pads [cell_met1 $inst]]} {
      return 0
    }
  }
  foreach other [pins_near $iterm $point $skip] {
    set trunk [dict exists $trunk_of [$other getNet]]
    if {$trunk && [dict exists $chosen $other]} {
      set options [list [dict get $chosen $other]]
    } elseif {$trunk} {
      set options [trunk_points $other]
    } else {
      set options [landing_points $other 0]
    }
    set stack [expr {$trunk ? $trunk_stack : $pin_stack}]
    # A pin with nowhere to land is the router's own matter and is not held against this stack.
    if {[llength $options] == 0} {
      continue
    }
    set free 0
    foreach option $options {
      if {[apart $pads [pad_boxes $option $stack]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

# The first clean stack point of a trunk pin, or an empty string.
proc clean_point {iterm {skip {}}} {
  foreach point [trunk_points $iterm] {
    if {[clean_at $iterm $point $skip]} {
      return $point
    }
  }
  return ""
}

proc trunk_pins_of {inst} {
  global trunk_of
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $trunk_of [$iterm getNet]] \
        && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Trunk pins of the stages without a clean stack point, by class. Chosen points are kept for the pins
# that have one.
proc count_unclean {stages label} {
  global chosen
  set chosen [dict create]
  set counts [dict create]
  set total 0
  set pins 0
  set unclean {}
  foreach inst $stages {
    foreach iterm [trunk_pins_of $inst] {
      set class [stage_class $iterm]
      dict incr counts $class 0
      incr pins
      set point [clean_point $iterm]
      if {$point eq ""} {
        dict incr counts $class
        incr total
        lappend unclean $iterm
      } else {
        dict set chosen $iterm $point
      }
    }
  }
  puts "tree sites $label: $total of $pins trunk pins without a clean stack point"
  foreach class [lsort [dict keys $counts]] {
    puts [format "  %-18s %4d" $class [dict get $counts $class]]
  }
  return $unclean
}

# SITE SEARCH
# Row segments by row index, each with its orientation and extent.
proc index_rows {} {
  global row_segments row_height row_base
  set rows [[ord::get_db_block] getRows]
  set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_segments [expr {([$box yMin] - $row_base) / $row_height}] \
      [list [$row getOrient] [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth]]
  }
}

# Sites within a few sites and rows of a cell, nearest first. A site is taken where the cell fits in its
# row segment and overlaps no fixed cell and no other stage. Cells that it overlaps are placed again
# around it, and each costs as much as a move of two sites.
proc site_options {inst stages} {
  global row_segments row_height row_base site_shift site_rows
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set row0 [expr {($y0 - $row_base) / $row_height}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set options {}
  for {set drow -$site_rows} {$drow <= $site_rows} {incr drow} {
    if {![dict exists $row_segments [expr {$row0 + $drow}]]} {
      continue
    }
    foreach segment [dict get $row_segments [expr {$row0 + $drow}]] {
      lassign $segment orient left right y site
      for {set shift -$site_shift} {$shift <= $site_shift} {incr shift} {
        set x [expr {$x0 + $shift * $site}]
        if {$x < $left || $x + $width > $right || ($x - $left) % $site} {
          continue
        }
        set overlapped {}
        set blocked 0
        foreach other [cells_near [list [expr {$x + 1}] [expr {$y + 1}] [expr {$x + $width - 1}] [expr {$y + $height - 1}]] 0] {
          if {$other eq $inst} {
            continue
          }
          if {[dict exists $stages $other] || [$other getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            set blocked 1
            break
          }
          lappend overlapped $other
        }
        if {$blocked} {
          continue
        }
        foreach flip {0 1} {
          set orientation [expr {$orient eq "R0" ? ($flip ? "MY" : "R0") : ($flip ? "R180" : "MX")}]
          set cost [expr {abs($shift) + 3 * abs($drow) + ($flip != $mirrored) + 2 * [llength $overlapped]}]
          lappend options [list $cost $x $y $orientation $overlapped]
        }
      }
    }
  }
  return [lsort -integer -index 0 $options]
}

proc move_cell {inst x y orientation} {
  index_cell $inst remove
  $inst setOrient $orientation
  $inst setLocation $x $y
  index_cell $inst add
}

# The nearest site where every trunk pin of the cell has a clean stack point, or the one where the most
# have. The cell is left there and its chosen points are kept.
proc place_stage {inst stages} {
  global chosen
  set pins [trunk_pins_of $inst]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set best ""
  set best_clean -1
  foreach option [site_options $inst $stages] {
    lassign $option cost x y orientation overlapped
    move_cell $inst $x $y $orientation
    set points {}
    foreach iterm $pins {
      set point [clean_point $iterm $overlapped]
      if {$point ne ""} {
        lappend points $iterm $point
      }
    }
    if {[llength $points] / 2 > $best_clean} {
      set best_clean [expr {[llength $points] / 2}]
      set best [list $x $y $orientation $points]
    }
    if {$best_clean == [llength $pins]} {
      break
    }
  }
  if {$best eq ""} {
    move_cell $inst $x0 $y0 $orient0
    return 0
  }
  lassign $best x y orientation points
  move_cell $inst $x $y $orientation
  foreach {iterm point} $points {
    dict set chosen $iterm $point
  }
  return [expr {$best_clean == [llength $pins]}]
}
