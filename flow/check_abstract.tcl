set top     durian_ssc
set views   $::env(VIEWS_DIR)
set lef     [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$top.lef"}]
source $::env(FLOW_BUILD)/rules/rules.tcl

read_db $::env(VIEWS_WORK)/layout.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set failed 0

proc fail {message} {
  global failed
  puts "FAIL: $message"
  set failed 1
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ABSTRACT
set size {}
set origin {0 0}
set pins [dict create]
set cover [dict create]
set section none
set in [open $lef]
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE   {if {$section eq "none"} {set size [list [lindex $words 1] [lindex $words 3]]}}
    ORIGIN {if {$section eq "none"} {set origin [lrange $words 1 2]}}
    PIN    {set section pin; set pin [lindex $words 1]; dict set pins $pin {}}
    OBS    {set section obs}
    LAYER  {set layer [lindex $words 1]}
    RECT {
      set rect [lmap value [lrange $words 1 4] {dbu $value}]
      if {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}$rect]
      }
      if {$section in {pin obs}} {
        dict lappend cover $layer $rect
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section none
      } elseif {$section eq "obs"} {
        set section none
      }
    }
  }
}
close $in

# OUTLINE
if {[llength $size] != 2} {
  fail "no SIZE in $lef"
} elseif {[dbu [lindex $size 0]] != [$die dx] || [dbu [lindex $size 1]] != [$die dy]
          || [dbu [lindex $origin 0]] != -[$die xMin] || [dbu [lindex $origin 1]] != -[$die yMin]} {
  fail "outline [join $size { by }] at origin [join $origin] differs from the die [microns [$die dx]] by [microns [$die dy]]"
} else {
  puts "outline: [join $size { by }] um, as the die"
}

# PINS
# Every pin shape of the layout must stand in the abstract on its layer and at its place, and the
# abstract must hold no other pin or pin shape.
set pin_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layout_shapes [lsort -unique $layout_shapes]
  incr pin_shapes [llength $layout_shapes]
  if {![dict exists $pins $name]} {
    fail "pin $name is missing from the abstract"
    continue
  }
  set abstract_shapes [lsort -unique [dict get $pins $name]]
  if {$abstract_shapes ne $layout_shapes} {
    fail "pin $name: [llength $abstract_shapes] shapes in the abstract, [llength $layout_shapes] in the layout, not on the same layers and places"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  fail "pin $name of the abstract is not a pin of the layout"
}
puts "pins: [llength [$block getBTerms]] with $pin_shapes shapes, compared by name, layer and place"

# SHAPES OF THE BLOCK
# Signal and supply wires with their vias, and the SRAMs' own metal. A standard cell keeps its metal
# inside its outline, so its outline stands for it on met1.
set checked_layers {met1 met2 met3 met4}
set shapes [dict create]
proc add_shape {layer x_low y_low x_high y_high {owner {}}} {
  global shapes checked_layers
  if {$layer in $checked_layers} {
    dict lappend shapes $layer [list $x_low $y_low $x_high $y_high $owner]
  }
}

proc add_via {via x_shift y_shift} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL"} {
      add_shape [[$box getTechLayer] getName] [expr {[$box xMin] + $x_shift}] [expr {[$box yMin] + $y_shift}] \
        [expr {[$box xMax] + $x_shift}] [expr {[$box yMax] + $y_shift}]
    }
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      add_via $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        add_shape [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
      }
    }
  }
}

set sram_count 0
set rect [odb::Rect]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set box [$inst getBBox]
    add_shape met1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  incr sram_count
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    add_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]
  }
}

# COVER
# A shape is covered when the abstract's obstructions and pins on its layer, taken together, hold all
# of it. The cover is kept in buckets of 20 um columns.
set bucket [dbu 20]
proc covered {layer x_low y_low x_high y_high} {
  global buckets bucket
  set candidates {}
  for {set column [expr {$x_low / $bucket}]} {$column <= $x_high / $bucket} {incr column} {
    if {[info exists buckets($layer,$column)]} {
      lappend candidates {*}$buckets($layer,$column)
    }
  }
  set pieces [list [list $x_low $y_low $x_high $y_high]]
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate left bottom right top
    set remaining {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
        lappend remaining $piece
        continue
      }
      if {$x1 < $left} {lappend remaining [list $x1 $y1 $left $y2]}
      if {$x2 > $right} {lappend remaining [list $right $y1 $x2 $y2]}
      set x_from [expr {max($x1, $left)}]
      set x_to [expr {min($x2, $right)}]
      if {$y1 < $bottom} {lappend remaining [list $x_from $y1 $x_to $bottom]}
      if {$y2 > $top} {lappend remaining [list $x_from $top $x_to $y2]}
    }
    set pieces $remaining
    if {![llength $pieces]} {
      return 1
    }
  }
  return 0
}

foreach layer $checked_layers {
  if {![dict exists $cover $layer]} {
    fail "no $layer obstruction in the abstract"
    continue
  }
  foreach cover_rect [dict get $cover $layer] {
    lassign $cover_rect x_low y_low x_high y_high
    for {set column [expr {$x_low / $bucket}]} {$column <= $x_high / $bucket} {incr column} {
      lappend buckets($layer,$column) $cover_rect
    }
  }
  set uncovered 0
  set layer_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  foreach shape $layer_shapes {
    lassign $shape x_low y_low x_high y_high
    if {![covered $layer $x_low $y_low $x_high $y_high]} {
      if {[incr uncovered] <= 5} {
        puts "  uncovered $layer shape ([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
      }
    }
  }
  puts "$layer: [llength $layer_shapes] block shapes, $uncovered outside the abstract's obstructions and pins"
  if {$uncovered} {
    fail "$uncovered $layer shapes of the block are not covered by the abstract"
  }
}

# RESERVED TRACKS
# A track is blocked over the height of any shape that comes within half its width and a spacing of its
# centre. The abstract may block a track only where the block's own shapes or an SRAM's own metal do.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $rule_reserved_layer]]
set tracks [$grid getGridX]
set centres {}
for {set index [expr {(([llength $tracks] - 1) % $rule_reserved_every) / 2}]} {$index < [llength $tracks]} \
    {incr index $rule_reserved_every} {
  lappend centres [lindex $tracks $index]
}
set first [lindex $centres 0]
set pitch [expr {[lindex $centres 1] - $first}]
set reach [dbu [expr {$rule_track_width / 2.0 + $rule_track_spacing}]]

proc tracks_reached {x_low x_high} {
  global first pitch reach centres
  set low [expr {max(0, int(ceil(double($x_low - $reach - $first) / $pitch)))}]
  set high [expr {min([llength $centres] - 1, int(floor(double($x_high + $reach - $first) / $pitch)))}]
  set reached {}
  for {set index $low} {$index <= $high} {incr index} {
    set centre [expr {$first + $index * $pitch}]
    if {$x_low < $centre + $reach && $x_high > $centre - $reach} {
      lappend reached $index
    }
  }
  return $reached
}

proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Length of the spans in one list that the other leaves open.
proc excess {spans others} {
  set length 0
  foreach span $spans {
    lassign $span low high
    set reached $low
    foreach other $others {
      lassign $other other_low other_high
      if {$other_high <= $reached || $other_low >= $high} {
        continue
      }
      if {$other_low > $reached} {
        incr length [expr {$other_low - $reached}]
      }
      set reached [expr {max($reached, $other_high)}]
    }
    if {$reached < $high} {
      incr length [expr {$high - $reached}]
    }
  }
  return $length
}

array set layout_spans {}
array set abstract_spans {}
array set sram_spans {}
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set inside 0
set stray 0
foreach shape [dict get $shapes $rule_reserved_layer] {
  lassign $shape x_low y_low x_high y_high owner
  set reached [tracks_reached $x_low $x_high]
  foreach index $reached {
    lappend layout_spans($index) [list $y_low $y_high]
    if {$owner ne ""} {
      lappend sram_spans($owner) [list $index $y_low $y_high]
    }
  }
  if {$owner ne "" || ![llength $reached]} {
    continue
  }
  set within 0
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x_low >= $left && $x_high <= $right && $y_low >= $bottom && $y_high <= $top} {
      set within 1
    }
  }
  incr [expr {$within ? "inside" : "stray"}]
}
foreach shape [dict get $cover $rule_reserved_layer] {
  lassign $shape x_low y_low x_high y_high
  foreach index [tracks_reached $x_low $x_high] {
    lappend abstract_spans($index) [list $y_low $y_high]
  }
}

set slack [dbu 0.005]
set open_full 0
set closed 0
set over_blocked 0
set under_blocked 0
for {set index 0} {$index < [llength $centres]} {incr index} {
  set layout [merge [expr {[info exists layout_spans($index)] ? $layout_spans($index) : {}}]]
  set abstract [merge [expr {[info exists abstract_spans($index)] ? $abstract_spans($index) : {}}]]
  set extra [excess $abstract $layout]
  set missing [excess $layout $abstract]
  if {$extra > $slack} {
    if {[incr over_blocked] <= 5} {
      puts "  track at [microns [lindex $centres $index]] um blocked over [microns $extra] um more than the layout needs"
    }
  }
  if {$missing > $slack} {
    if {[incr under_blocked] <= 5} {
      puts "  track at [microns [lindex $centres $index]] um open over [microns $missing] um where the layout has metal"
    }
  }
  if {![llength $abstract]} {
    incr open_full
  } elseif {[excess [list [list [$die yMin] [$die yMax]]] $abstract] == 0} {
    incr closed
  }
}
puts "reserved tracks: [llength $centres], open over the full height $open_full, closed $closed"
puts "block shapes within a spacing of a reserved track: $inside inside SRAM outlines, $stray outside"
if {$over_blocked} {
  fail "$over_blocked reserved tracks are blocked in the abstract where the layout leaves them open"
}
if {$under_blocked} {
  fail "$under_blocked reserved tracks are open in the abstract where the layout has metal"
}
if {$closed || ![llength $centres]} {
  fail "$closed of [llength $centres] reserved tracks are closed over the whole height"
}

# SPANS UNDER THE SRAMS
# Each SRAM's own met4 blocks the tracks that cross it. The spans are listed with the tracks that share
# them.
foreach owner [lsort [array names sram_spans]] {
  set by_track [dict create]
  foreach entry $sram_spans($owner) {
    lassign $entry index low high
    dict lappend by_track $index [list $low $high]
  }
  set patterns [dict create]
  dict for {index spans} $by_track {
    set merged [merge $spans]
    dict lappend patterns [join [lmap span $merged {format "%s-%s" [microns [lindex $span 0]] [microns [lindex $span 1]]}] ", "] $index
  }
  puts "$owner: [dict size $by_track] reserved tracks blocked by its own met4"
  dict for {pattern indices} $patterns {
    set from [microns [lindex $centres [lindex $indices 0]]]
    set to [microns [lindex $centres [lindex $indices end]]]
    puts "  [llength $indices] tracks from x $from to $to um, blocked over y $pattern um"
  }
}
if {[array size sram_spans] != $sram_count} {
  fail "[array size sram_spans] of $sram_count SRAMs block a reserved track"
}

if {$failed} {
  puts "ABSTRACT FAIL"
  exit 1
}
puts "ABSTRACT PASS"
