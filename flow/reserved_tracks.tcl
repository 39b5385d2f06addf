# Centres of the reserved met4 tracks in database units. Every fifth track of the block's met4 grid is
# reserved, starting so that the tracks left over at the two die edges differ by at most two.
proc reserved_tracks {} {
  global rule_reserved_layer rule_reserved_every
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $rule_reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no $rule_reserved_layer track grid in the block"
  }
  set tracks [$grid getGridX]
  set count [llength $tracks]
  set first [expr {(($count - 1) % $rule_reserved_every) / 2}]
  set centres {}
  for {set index $first} {$index < $count} {incr index $rule_reserved_every} {
    lappend centres [lindex $tracks $index]
  }
  return $centres
}

# Half the footprint of a reserved track, widened by the layer's spacing, in database units.
proc reserved_clearance {} {
  global rule_track_width rule_track_spacing
  return [ord::microns_to_dbu [expr {$rule_track_width / 2.0 + $rule_track_spacing}]]
}

# Shift that puts the macro's port-0 met4 column, with the stubs that reach it from outside, in a gap
# between two reserved tracks, and keeps a via landing clear at the outer end of every other met4 pin.
# Those pins are reached by a met3 stub and a via at the macro edge, because the macro's met3 obstruction
# 0.62 um inside leaves no room for the via further in, so the landing may sit on the pin or straddle the
# edge. The stubs are taken to reach 1.5 um out of the macro. Of the shifts within one gap that keep the macro inside the core, the one with the widest
# margin wins, and a frame SRAM, whose two edges lie 416.54 um apart, has only about 0.25 um of choice.
proc column_shift {inst side core} {
  set reserved [reserved_tracks]
  set clearance [reserved_clearance]
  set first [lindex $reserved 0]
  set pitch [expr {[lindex $reserved 1] - $first}]
  set stub [ord::microns_to_dbu 1.5]
  set landing [ord::microns_to_dbu $::rule_via_landing]
  set box [$inst getBBox]

  # Spans that must stay clear, as the low and high x of each.
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getName] ne "met4"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$side eq "east" && [$pin xMax] == [$box xMax]} {
      lappend spans [list [$pin xMin] [expr {[$pin xMax] + $stub}]]
    } elseif {$side eq "west" && [$pin xMin] == [$box xMin]} {
      lappend spans [list [expr {[$pin xMin] - $stub}] [$pin xMax]]
    } elseif {[$pin xMin] == [$box xMin]} {
      lappend spans [list [expr {[$pin xMin] - $landing / 2}] [expr {[$pin xMin] + $landing}]]
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend spans [list [expr {[$pin xMax] - $landing}] [expr {[$pin xMax] + $landing / 2}]]
    }
  }
  set spans [lsort -unique $spans]

  set best {}
  set best_margin {}
  for {set shift [expr {-$pitch / 2}]} {$shift < $pitch / 2} {incr shift [ord::microns_to_dbu 0.005]} {
    if {[$box xMin] + $shift < [$core xMin] || [$box xMax] + $shift > [$core xMax]} {
      continue
    }
    set margin $pitch
    foreach span $spans {
      lassign $span low high
      set low [expr {$low + $shift}]
      set high [expr {$high + $shift}]
      set gap [expr {int(floor(double($low - $first) / $pitch))}]
      set left [expr {$first + $gap * $pitch + $clearance}]
      set right [expr {$first + ($gap + 1) * $pitch - $clearance}]
      set margin [expr {min($margin, $low - $left, $right - $high)}]
    }
    if {$best eq "" || $margin > $best_margin} {
      set best $shift
      set best_margin $margin
    }
  }
  if {$best eq "" || $best_margin < 0} {
    error "[$inst getName]: no shift keeps its met4 pins clear of the reserved tracks"
  }
  puts [format "column shift %-32s %7.3f um, margin %.3f um" [$inst getName] \
    [ord::dbu_to_microns $best] [ord::dbu_to_microns $best_margin]]
  return $best
}
