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

# Shift that centres the macro's met4 pin column, with the stubs that reach it from outside, in the gap
# between two reserved tracks. The stubs are taken to reach 1.5 um out of the macro.
proc column_shift {inst side core} {
  set reserved [reserved_tracks]
  set clearance [reserved_clearance]
  set reserved_pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
  set stub [ord::microns_to_dbu 1.5]
  set box [$inst getBBox]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set on_edge [expr {$side eq "east" ? [$pin xMax] == [$box xMax] : [$pin xMin] == [$box xMin]}]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {!$on_edge || [$layer getName] ne "met4"} {
      continue
    }
    lappend low [$pin xMin]
    lappend high [$pin xMax]
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  if {$side eq "east"} {
    set high [expr {$high + $stub}]
  } else {
    set low [expr {$low - $stub}]
  }
  set middle [expr {($low + $high) / 2}]
  set free [expr {$reserved_pitch - 2 * $clearance}]
  if {$high - $low > $free} {
    error "[$inst getName]: pin column of [ord::dbu_to_microns [expr {$high - $low}]] um does not fit a gap"
  }

  # Nearest gap centre that keeps the macro inside the core.
  set best {}
  foreach centre $reserved {
    set shift [expr {$centre + $reserved_pitch / 2 - $middle}]
    if {[$box xMin] + $shift < [$core xMin] || [$box xMax] + $shift > [$core xMax]} {
      continue
    }
    if {$best eq "" || abs($shift) < abs($best)} {
      set best $shift
    }
  }
  return $best
}
