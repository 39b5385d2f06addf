lassign $argv lef def rules
source $rules

# RESERVED TRACKS FROM THE DEF
# The block's met4 track pattern gives the reserved tracks: every fifth one, starting so that the
# tracks left over at the two die edges differ by at most two.
set units {}
set height {}
set tracks {}
set in [open $def]
while {[gets $in line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x_low y_low x_high y_high]} {
    set bottom [expr {double($y_low) / $units}]
    set height [expr {double($y_high - $y_low) / $units}]
    continue
  }
  if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER $rule_reserved_layer " $line -> start number step]} {
    set tracks [list $start $number $step]
  }
  if {[string match "COMPONENTS *" $line]} {
    break
  }
}
close $in
if {$units eq "" || $height eq "" || $tracks eq ""} {
  puts "FAIL: units, die area or $rule_reserved_layer tracks missing from $def"
  exit 1
}
lassign $tracks start number step
set first [expr {(($number - 1) % $rule_reserved_every) / 2}]
set centres {}
for {set index $first} {$index < $number} {incr index $rule_reserved_every} {
  lappend centres [expr {double($start + $index * $step) / $units}]
}

# MET4 OBSTRUCTION FROM THE LEF
set rects {}
set in [open $lef]
set section none
set layer {}
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {set section obs}
    END {if {$section eq "obs"} {set section none}}
    LAYER {set layer [lindex $words 1]}
    RECT {
      if {$section eq "obs" && $layer eq $rule_reserved_layer} {
        lappend rects [lrange $words 1 4]
      }
    }
  }
}
close $in
if {![llength $rects]} {
  puts "FAIL: no $rule_reserved_layer obstruction in $lef"
  exit 1
}

# OPENINGS
# A track is open where no obstruction reaches within the wire's half width and spacing of its centre.
# The openings of each track are counted, so that a track cut by a short obstruction shows.
set reach [expr {$rule_track_width / 2.0 + $rule_track_spacing}]
set top [expr {$bottom + $height}]
set open_tracks 0
set full_tracks 0
set shortest $height
array set by_openings {}
foreach centre $centres {
  set spans {}
  foreach rect $rects {
    lassign $rect x_low y_low x_high y_high
    if {$x_low < $centre + $reach - 1e-4 && $x_high > $centre - $reach + 1e-4} {
      lappend spans [list $y_low $y_high]
    }
  }
  set openings {}
  set reached $bottom
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $reached + 1e-3} {
      lappend openings [expr {$low - $reached}]
    }
    set reached [expr {max($reached, $high)}]
  }
  if {$top > $reached + 1e-3} {
    lappend openings [expr {$top - $reached}]
  }
  incr by_openings([llength $openings])
  if {[llength $openings]} {
    incr open_tracks
    set shortest [expr {min($shortest, [tcl::mathfunc::max {*}$openings])}]
  }
  if {![llength $spans]} {
    incr full_tracks
  }
}
puts [format "reserved tracks open in the abstract: %d of %d, %d over the full height of %.2f um" \
  $open_tracks [llength $centres] $full_tracks $height]
foreach count [lsort -integer [array names by_openings]] {
  puts "tracks with $count openings: $by_openings($count)"
}
if {$open_tracks} {
  puts [format "longest opening of the worst track: %.2f um" $shortest]
}
if {$open_tracks != [llength $centres] || [llength $centres] == 0} {
  puts "FAIL: [expr {[llength $centres] - $open_tracks}] reserved tracks are closed in $lef"
  exit 1
}
puts "PASS"
