# LOW-LAYER RUNS OF TRUNK NETS
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$iterator next $shape]} {
      break
    }
    lappend shapes $shape
  }
  return $shapes
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc touches {box other} {
  lassign $box x_low y_low x_high y_high
  lassign $other left bottom right top
  return [expr {$x_low <= $right && $x_high >= $left && $y_low <= $top && $y_high >= $bottom}]
}
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
  }
  return $boxes
}

# Low-layer runs of one net, each a list of {layer box wire via} items, where wire is 1 for a wire shape
# and 0 for a via pad, and via numbers the via that a pad belongs to. The pads of one via are joined to
# each other. Returned with every via's boxes on all routing layers, by number.
proc low_runs {shapes} {
  set items {}
  set vias [dict create]
  set via 0
  foreach shape $shapes {
    if {[$shape isVia]} {
      incr via
      dict set vias $via [via_boxes $shape]
      foreach item [dict get $vias $via] {
        lassign $item layer box
        if {$layer in {met1 met2}} {
          lappend items [list $layer $box 0 $via]
        }
      }
    } elseif {[[$shape getTechLayer] getName] in {met1 met2}} {
      lappend items [list [[$shape getTechLayer] getName] [box_of $shape] 1 0]
    }
  }
  set count [llength $items]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] layer box wire via
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] other_layer other_box other_wire other_via
      set joined [expr {$via != 0 && $via == $other_via}]
      if {!$joined && !($layer eq $other_layer && [touches $box $other_box])} {
        continue
      }
      set a $i
      while {[lindex $parent $a] != $a} {
        set a [lindex $parent $a]
      }
      set b $j
      while {[lindex $parent $b] != $b} {
        set b [lindex $parent $b]
      }
      lset parent $b $a
    }
  }
  set runs [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {[lindex $parent $root] != $root} {
      set root [lindex $parent $root]
    }
    dict lappend runs $root [lindex $items $i]
  }
  return [list [dict values $runs] $vias]
}

# The layers and placed bounding box of each cell pin of a net.
proc pin_layers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    lappend pins [list [box_of [$iterm getBBox]] [lsort -unique $layers]]
  }
  return $pins
}

# The wire shapes of a net's runs that are not pin access.
proc off_layer_runs {net shapes} {
  set access_length [ord::microns_to_dbu 1.5]
  set pins [pin_layers $net]
  set counted {}
  set access 0
  lassign [low_runs $shapes] runs vias
  foreach run $runs {
    set wires [lmap item $run {expr {[lindex $item 2] ? [lindex $item 1] : [continue]}}]
    if {[llength $wires] == 0} {
      continue
    }
    set boxes [lmap item $run {lindex $item 1}]
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set run_vias [lsort -unique -integer [lmap item $run {expr {[lindex $item 3] ? [lindex $item 3] : [continue]}}]]
    set up 0
    foreach via $run_vias {
      if {"met3" in [lmap item [dict get $vias $via] {lindex $item 0}]} {
        incr up
      }
    }
    set touched 0
    set reached 0
    foreach pin $pins {
      lassign $pin pin_box pin_layers
      foreach box $boxes {
        if {[touches $box $pin_box]} {
          incr touched
          break
        }
      }
      set down 0
      set shapes [concat [lmap item $run {lrange $item 0 1}] {*}[lmap via $run_vias {dict get $vias $via}]]
      foreach item $shapes {
        lassign $item layer box
        if {$layer in $pin_layers && [touches $box $pin_box]} {
          set down 1
        }
      }
      incr reached $down
    }
    if {$touched == 1 && $reached == 1 && $up == 1 && $x_high - $x_low <= $access_length \
        && $y_high - $y_low <= $access_length} {
      incr access [llength $wires]
      continue
    }
    lappend counted [list $wires [ord::dbu_to_microns [expr {max($x_high - $x_low, $y_high - $y_low)}]] $touched]
  }
  return [list $access $counted]
}
