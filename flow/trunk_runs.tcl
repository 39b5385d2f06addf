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

# Low-layer runs of one net, each a list of {layer box wire} items, where wire is 1 for a wire shape and
# 0 for a via pad. The pads of one via are joined to each other.
proc low_runs {shapes} {
  set items {}
  set via_of {}
  set via 0
  foreach shape $shapes {
    if {[$shape isVia]} {
      incr via
      foreach item [via_boxes $shape] {
        lassign $item layer box
        if {$layer in {met1 met2}} {
          lappend items [list $layer $box 0]
          lappend via_of $via
        }
      }
    } elseif {[[$shape getTechLayer] getName] in {met1 met2}} {
      lappend items [list [[$shape getTechLayer] getName] [box_of $shape] 1]
      lappend via_of 0
    }
  }
  set count [llength $items]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] layer box
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] other_layer other_box
      set joined [expr {[lindex $via_of $i] != 0 && [lindex $via_of $i] == [lindex $via_of $j]}]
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
  return [dict values $runs]
}

# The wire shapes of a net's runs that are not pin access.
proc off_layer_runs {net shapes} {
  set access_length [ord::microns_to_dbu 1.5]
  set pins [lmap iterm [$net getITerms] {box_of [$iterm getBBox]}]
  set counted {}
  set access 0
  foreach run [low_runs $shapes] {
    set wires [lmap item $run {expr {[lindex $item 2] ? [lindex $item 1] : [continue]}}]
    if {[llength $wires] == 0} {
      continue
    }
    set boxes [lmap item $run {lindex $item 1}]
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set touched 0
    foreach pin $pins {
      foreach box $boxes {
        if {[touches $box $pin]} {
          incr touched
          break
        }
      }
    }
    if {$touched == 1 && $x_high - $x_low <= $access_length && $y_high - $y_low <= $access_length} {
      incr access [llength $wires]
      continue
    }
    lappend counted [list $wires [ord::dbu_to_microns [expr {max($x_high - $x_low, $y_high - $y_low)}]] $touched]
  }
  return [list $access $counted]
}
