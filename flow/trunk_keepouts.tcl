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

# TRUNK NETS ALONE
# While the trunk nets are routed, every other signal net is set special, which the router leaves alone.
proc hold_other_nets {trunk_nets} {
  set trunk [dict create]
  foreach net $trunk_nets {
    dict set trunk $net 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $trunk $net]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "signal nets held while the trunk nets are routed: [llength $held]"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

# TRUNK WIRES HELD
# While the other nets are routed, each trunk net's wire is set aside and its shapes stand as special
# wires of the net, which the router neither moves nor rips up. The router keeps only the minimum
# spacing to special wires, so their met3 and met4 wires and via pads stand grown by three minimum
# spacings. Grown by
# one, for the trunk rule's double spacing alone, the other nets packed along the trunk at exactly that
# spacing, and the coupling made the latest clock arrival 0.06 ns later than with the trunk routed among
# the other nets. Three keep four times the spacing and cost about 1% of the met3 and met4 tracks.
proc freeze_trunk_wires {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        foreach item [via_boxes $shape] {
          lassign $item layer_name box
          if {$layer_name in {met3 met4}} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set grow [expr {3 * [$layer getSpacing]}]
            lassign $box x0 y0 x1 y1
            odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
              [expr {$y1 + $grow}] NONE
          }
        }
        continue
      }
      set layer [$shape getTechLayer]
      set grow [expr {[$layer getName] in {met3 met4} ? 3 * [$layer getSpacing] : 0}]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "trunk nets held while the other nets are routed: [llength $held]"
  return $held
}

proc thaw_trunk_wires {held} {
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# MENDING THE TRUNK ALONE
# A trunk net with a low-layer run that is not pin access, or with a met3 or met4 wire or via pad closer
# than twice the minimum spacing to a supply shape or another trunk net, is routed again while the
# trunk is still alone. First the net alone, with a window and shoulders at each pin that such a run
# touches and halos round the shapes it came too close to. If that gains nothing, the net again
# together with the trunk nets it came too close to and the other trunk nets of those pins' cells, each
# with windows at its pins in those cells, because one cell's output wiring over its input's track was a
# frequent cause. An attempt is kept only when it lowers the misses of the whole trunk, adds no router
# or antenna violation and lengthens no net of the attempt by more than 5% and 10 um. Otherwise the old
# wires come back.
proc supply_bins {} {
  global supply_bin_size supply_shapes
  set supply_bin_size [ord::microns_to_dbu 5]
  set supply_shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {met3 met4}} {
            continue
          }
          set rect [box_of $shape]
          lassign $rect x0 y0 x1 y1
          for {set i [expr {$x0 / $supply_bin_size}]} {$i <= $x1 / $supply_bin_size} {incr i} {
            for {set j [expr {$y0 / $supply_bin_size}]} {$j <= $y1 / $supply_bin_size} {incr j} {
              dict lappend supply_shapes $layer,$i,$j $rect
            }
          }
        }
      }
    }
  }
}

# The met3 and met4 wires and via pads of the trunk nets, binned like the supply shapes, each with the
# id of its net.
proc trunk_bins {nets} {
  global supply_bin_size trunk_shapes
  set trunk_shapes [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      set items [expr {[$shape isVia] ? [via_boxes $shape] : [list [list [[$shape getTechLayer] getName] [box_of $shape]]]}]
      foreach item $items {
        lassign $item layer rect
        if {$layer ni {met3 met4}} {
          continue
        }
        lassign $rect x0 y0 x1 y1
        for {set i [expr {$x0 / $supply_bin_size}]} {$i <= $x1 / $supply_bin_size} {incr i} {
          for {set j [expr {$y0 / $supply_bin_size}]} {$j <= $y1 / $supply_bin_size} {incr j} {
            dict lappend trunk_shapes $layer,$i,$j [list [$net getId] $rect]
          }
        }
      }
    }
  }
}

proc box_distance {box other} {
  lassign $box x_low y_low x_high y_high
  lassign $other left bottom right top
  set dx [expr {max(0, $left - $x_high, $x_low - $right)}]
  set dy [expr {max(0, $bottom - $y_high, $y_low - $top)}]
  return [expr {hypot($dx, $dy)}]
}

# The net's met3 and met4 wires and via pads closer than twice the minimum spacing to a supply shape or
# to another trunk net, each with the owner of the nearest such shape, supply or a trunk net's id.
proc supply_close {net} {
  global supply_bin_size supply_shapes trunk_shapes
  set tech [ord::get_db_tech]
  set close {}
  set items {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[$shape isVia]} {
      lappend items {*}[via_boxes $shape]
    } else {
      lappend items [list [[$shape getTechLayer] getName] [box_of $shape]]
    }
  }
  foreach item $items {
    lassign $item layer rect
    if {$layer ni {met3 met4}} {
      continue
    }
    set reach [expr {2 * [[$tech findLayer $layer] getSpacing]}]
    lassign $rect x0 y0 x1 y1
    set found ""
    for {set i [expr {($x0 - $reach) / $supply_bin_size}]} {$found eq "" && $i <= ($x1 + $reach) / $supply_bin_size} {incr i} {
      for {set j [expr {($y0 - $reach) / $supply_bin_size}]} {$found eq "" && $j <= ($y1 + $reach) / $supply_bin_size} {incr j} {
        if {[dict exists $supply_shapes $layer,$i,$j]} {
          foreach other [dict get $supply_shapes $layer,$i,$j] {
            if {[box_distance $rect $other] < $reach} {
              set found supply
              break
            }
          }
        }
        if {$found eq "" && [dict exists $trunk_shapes $layer,$i,$j]} {
          foreach item [dict get $trunk_shapes $layer,$i,$j] {
            lassign $item owner other
            if {$owner != [$net getId] && [box_distance $rect $other] < $reach} {
              set found $owner
              break
            }
          }
        }
      }
    }
    if {$found ne ""} {
      lappend close [list $layer $rect $found]
    }
  }
  return $close
}

# Halos one minimum spacing wide round the shapes of another trunk net on a layer inside an area.
proc trunk_area_halos {layer_name area owner} {
  global supply_bin_size trunk_shapes
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set halo [$layer getSpacing]
  lassign $area x0 y0 x1 y1
  set seen [dict create]
  set made {}
  for {set i [expr {$x0 / $supply_bin_size}]} {$i <= $x1 / $supply_bin_size} {incr i} {
    for {set j [expr {$y0 / $supply_bin_size}]} {$j <= $y1 / $supply_bin_size} {incr j} {
      if {![dict exists $trunk_shapes $layer_name,$i,$j]} {
        continue
      }
      foreach item [dict get $trunk_shapes $layer_name,$i,$j] {
        lassign $item id rect
        if {$id != $owner || [dict exists $seen $rect] || ![touches $rect $area]} {
          continue
        }
        dict set seen $rect 1
        lassign $rect a0 b0 a1 b1
        lappend made [odb::dbObstruction_create $block $layer [expr {$a0 - $halo}] [expr {$b0 - $halo}] \
          [expr {$a1 + $halo}] [expr {$b1 + $halo}]]
      }
    }
  }
  return $made
}

# Halos one minimum spacing wide round the supply shapes of a layer inside an area.
proc supply_area_halos {layer_name area} {
  global supply_bin_size supply_shapes
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set halo [$layer getSpacing]
  lassign $area x0 y0 x1 y1
  set seen [dict create]
  set made {}
  for {set i [expr {$x0 / $supply_bin_size}]} {$i <= $x1 / $supply_bin_size} {incr i} {
    for {set j [expr {$y0 / $supply_bin_size}]} {$j <= $y1 / $supply_bin_size} {incr j} {
      if {![dict exists $supply_shapes $layer_name,$i,$j]} {
        continue
      }
      foreach rect [dict get $supply_shapes $layer_name,$i,$j] {
        if {[dict exists $seen $rect] || ![touches $rect $area]} {
          continue
        }
        dict set seen $rect 1
        lassign $rect a0 b0 a1 b1
        lappend made [odb::dbObstruction_create $block $layer [expr {$a0 - $halo}] [expr {$b0 - $halo}] \
          [expr {$a1 + $halo}] [expr {$b1 + $halo}]]
      }
    }
  }
  return $made
}

# Off-layer wires and supply-close wires of a net, with the pins that its runs touch.
proc trunk_net_misses {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 1000 {} {}]
  }
  lassign [off_layer_runs $net [wire_shapes $wire]] access runs
  set count 0
  set pins {}
  foreach run $runs {
    incr count [llength [lindex $run 0]]
    foreach iterm [$net getITerms] {
      set pin [box_of [$iterm getBBox]]
      foreach box [lindex $run 0] {
        if {[touches $box $pin]} {
          lappend pins $iterm
          break
        }
      }
    }
  }
  set close [supply_close $net]
  return [list [expr {$count + [llength $close]}] [lsort -unique $pins] $close]
}

proc router_violations {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  set count 0
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

proc cluster_antennas {cluster} {
  set count 0
  foreach net $cluster {
    incr count [check_antennas -net [$net getName]]
  }
  return $count
}

# Misses of the whole trunk. The router also moves trunk nets next to the ones routed again, so an
# attempt is judged on all of them, with the trunk's shapes binned afresh.
proc all_trunk_misses {} {
  global trunk_nets_mended
  trunk_bins $trunk_nets_mended
  set total 0
  foreach net $trunk_nets_mended {
    incr total [lindex [trunk_net_misses $net] 0]
  }
  return $total
}

proc mend_attempt {cluster pins close drc_report} {
  set block [ord::get_db_block]
  set before [all_trunk_misses]
  set lengths [dict create]
  foreach net $cluster {
    dict set lengths $net [[$net getWire] getLength]
  }
  set violations_before [router_violations $drc_report]
  set antennas_before [cluster_antennas $cluster]
  set keepouts [strap_halos]
  foreach iterm $pins {
    lappend keepouts {*}[pin_window $iterm 1]
  }
  set margin [ord::microns_to_dbu 3]
  set ids [lmap net $cluster {$net getId}]
  foreach item $close {
    lassign $item layer rect owner
    lassign $rect x0 y0 x1 y1
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    if {$owner eq "supply"} {
      lappend keepouts {*}[supply_area_halos $layer $area]
    } elseif {$owner ni $ids} {
      lappend keepouts {*}[trunk_area_halos $layer $area $owner]
    }
  }
  set saved {}
  foreach net $cluster {
    set wire [$net getWire]
    $wire detach
    lappend saved [list $net $wire]
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0 \
    -droute_end_iter 10
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set after [all_trunk_misses]
  set longer 0
  foreach net $cluster {
    if {[$net getWire] eq "NULL"} {
      set longer 1
    } elseif {[[$net getWire] getLength] > 1.05 * [dict get $lengths $net] + [ord::microns_to_dbu 10]} {
      set longer 1
    }
  }
  set violations [router_violations $drc_report]
  set antennas [cluster_antennas $cluster]
  set kept [expr {$after < $before && !$longer && $violations <= $violations_before && $antennas <= $antennas_before}]
  foreach item $saved {
    lassign $item net wire
    if {$kept} {
      odb::dbWire_destroy $wire
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
  }
  trunk_bins $::trunk_nets_mended
  puts [format "  %s: misses %d to %d, router violations %d to %d%s, %s" [join [lmap net $cluster {$net getName}] " "] \
    $before $after $violations_before $violations [expr {$longer ? ", a net lengthened" : ""}] [expr {$kept ? "kept" : "undone"}]]
  return $kept
}

# Other trunk nets whose met3 wire or via pad covers a point where a pin of the net could stack straight
# up to met3. Two stage inputs on one row can share the met3 track over both pins, and a small
# inverter's input net can cover its output pin, and the net under the other's wire then reaches its pin
# by a met1 or met2 jog.
proc stack_blockers {net pins} {
  global supply_bin_size trunk_shapes
  set half [expr {[[[ord::get_db_tech] findLayer met3] getWidth] / 2}]
  set blockers {}
  foreach iterm $pins {
    foreach point [pin_crossings $iterm] {
      lassign $point x y
      set key met3,[expr {$x / $supply_bin_size}],[expr {$y / $supply_bin_size}]
      if {![dict exists $trunk_shapes $key]} {
        continue
      }
      foreach item [dict get $trunk_shapes $key] {
        lassign $item owner rect
        if {$owner == [$net getId] || [box_distance [list $x $y $x $y] $rect] > $half} {
          continue
        }
        set other [odb::dbNet_getNet [ord::get_db_block] $owner]
        if {$other ni $blockers} {
          lappend blockers $other
        }
      }
    }
  }
  return $blockers
}

# A net whose pin stacks another trunk net covers is mended in two routes: first the other nets alone,
# with met3 obstructed over the stacks so that they leave them, then the net alone, with windows at its
# pins. Judged and kept or undone as mend_attempt does.
proc mend_blocked_stack {net blockers pins drc_report} {
  set block [ord::get_db_block]
  set met3 [[ord::get_db_tech] findLayer met3]
  set pad [expr {[$met3 getWidth] / 2 + [$met3 getSpacing]}]
  set cluster [list $net {*}$blockers]
  set before [all_trunk_misses]
  set lengths [dict create]
  foreach item $cluster {
    dict set lengths $item [[$item getWire] getLength]
  }
  set violations_before [router_violations $drc_report]
  set antennas_before [cluster_antennas $cluster]
  set saved {}
  foreach item $cluster {
    lappend saved [list $item [$item getWire]]
  }

  set keepouts [strap_halos]
  foreach iterm $pins {
    foreach point [pin_crossings $iterm] {
      lassign $point x y
      lappend keepouts [odb::dbObstruction_create $block $met3 [expr {$x - $pad}] [expr {$y - $pad}] \
        [expr {$x + $pad}] [expr {$y + $pad}]]
    }
  }
  foreach item $blockers {
    [$item getWire] detach
  }
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0 \
    -droute_end_iter 10
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }

  set keepouts [strap_halos]
  foreach iterm $pins {
    lappend keepouts {*}[pin_window $iterm 1]
  }
  [$net getWire] detach
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0 \
    -droute_end_iter 10
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }

  set after [all_trunk_misses]
  set longer 0
  foreach item $cluster {
    if {[$item getWire] eq "NULL"} {
      set longer 1
    } elseif {[[$item getWire] getLength] > 1.05 * [dict get $lengths $item] + [ord::microns_to_dbu 10]} {
      set longer 1
    }
  }
  set violations [router_violations $drc_report]
  set antennas [cluster_antennas $cluster]
  set kept [expr {$after < $before && !$longer && $violations <= $violations_before && $antennas <= $antennas_before}]
  foreach item $saved {
    lassign $item saved_net wire
    if {$kept} {
      odb::dbWire_destroy $wire
    } else {
      if {[$saved_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$saved_net getWire]
      }
      $wire attach $saved_net
    }
  }
  trunk_bins $::trunk_nets_mended
  puts [format "  %s, stacks cleared first: misses %d to %d, router violations %d to %d%s, %s" \
    [join [lmap item $cluster {$item getName}] " "] $before $after $violations_before $violations \
    [expr {$longer ? ", a net lengthened" : ""}] [expr {$kept ? "kept" : "undone"}]]
  return $kept
}

proc mend_trunk_nets {nets drc_report} {
  global trunk_nets_mended
  set trunk_nets_mended $nets
  supply_bins
  trunk_bins $nets
  set trunk [dict create]
  foreach net $nets {
    dict set trunk $net 1
  }
  set missing {}
  set total 0
  foreach net $nets {
    set count [lindex [trunk_net_misses $net] 0]
    if {$count} {
      lappend missing $net
      incr total $count
    }
  }
  puts "trunk mending: $total misses on [llength $missing] nets"

  # With TRUNK_STACK_BLOCKERS set, the nets that still miss get up to two more passes, since a net mended
  # later can free the tracks that an earlier attempt lacked.
  set passes [expr {[info exists ::env(TRUNK_STACK_BLOCKERS)] ? 3 : 1}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1} {
      set missing {}
      set before_pass $total
      set total 0
      foreach net $nets {
        set count [lindex [trunk_net_misses $net] 0]
        if {$count} {
          lappend missing $net
          incr total $count
        }
      }
      if {$total == 0 || $total >= $before_pass} {
        break
      }
      puts "trunk mending, pass $pass: $total misses on [llength $missing] nets"
    }
    foreach net $missing {
      lassign [trunk_net_misses $net] count pins close
      if {$count == 0} {
        continue
      }
      mend_attempt [list $net] $pins $close $drc_report
      lassign [trunk_net_misses $net] count pins close
      if {$count == 0} {
        continue
      }
      set cluster [list $net]
      foreach item $close {
        set owner [lindex $item 2]
        if {$owner ne "supply"} {
          set other [odb::dbNet_getNet [ord::get_db_block] $owner]
          if {$other ni $cluster} {
            lappend cluster $other
          }
        }
      }
      set cell_pins $pins
      foreach iterm $pins {
        foreach other [[$iterm getInst] getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [dict exists $trunk $other_net] && $other ne $iterm} {
            lappend cell_pins $other
            if {$other_net ni $cluster} {
              lappend cluster $other_net
            }
          }
        }
      }
      if {[llength $cluster] > 1} {
        mend_attempt $cluster $cell_pins $close $drc_report
      }

      # With TRUNK_STACK_BLOCKERS set, a net that still misses is mended once more together with the trunk
      # nets whose met3 covers its pins' stacks, which are routed off those stacks first.
      if {![info exists ::env(TRUNK_STACK_BLOCKERS)]} {
        continue
      }
      lassign [trunk_net_misses $net] count pins close
      if {$count == 0} {
        continue
      }
      set blockers [stack_blockers $net $pins]
      if {[llength $blockers]} {
        mend_blocked_stack $net $blockers $pins $drc_report
      }
    }
  }
  set total 0
  set left 0
  foreach net $nets {
    set count [lindex [trunk_net_misses $net] 0]
    if {$count} {
      incr left
      incr total $count
    }
  }
  puts "trunk mending: $total misses left on $left nets"
}

# A trunk net whose wire reaches every one of its pins by a shape on the pin's own layer.
proc trunk_pins_reached {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes {}
  foreach shape [wire_shapes $wire] {
    if {[$shape isVia]} {
      lappend shapes {*}[via_boxes $shape]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [box_of $shape]]
    }
  }
  foreach pin [pin_layers $net] {
    lassign $pin pin_box layers
    set reached 0
    foreach item $shapes {
      lassign $item layer box
      if {$layer in $layers && [touches $box $pin_box]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# A detailed route of every net with the trunk nets held, but for those that do not reach all their
# pins, such as a net that a repair has given a new diode.
proc route_around_trunks {trunk_nets drc_report} {
  set complete {}
  foreach net $trunk_nets {
    if {[trunk_pins_reached $net]} {
      lappend complete $net
    } else {
      puts "trunk net routed with the other nets: [$net getName]"
    }
  }
  set frozen [freeze_trunk_wires $complete]
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  thaw_trunk_wires $frozen
}
