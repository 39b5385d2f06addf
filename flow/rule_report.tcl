source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
read_layout_libraries
set stage $::env(RULE_STAGE)
set database [expr {[info exists ::env(RULE_DB)] ? $::env(RULE_DB) : "$build/$stage/$stage.odb"}]
read_db $database
source $build/rules/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failed 0

# CLOCK TRUNK
# Clock ports are the inputs named clk*. The walk goes from each port through buffers, inverters and
# clock gates. A net that drives a buffer or an inverter is a trunk net. A net whose loads are only
# register clock pins, SRAM clock pins and clock gates is a leaf, driven by the last buffer of its
# branch, and the gated branch behind a gate starts a new trunk if the gate drives buffers.
proc is_tree_stage {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*)_\d+$} [$master getName]] \
    && [[$iterm getMTerm] getName] eq "A"}]
}
proc is_clock_gate_input {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {__(sdlclkp|dlclkp)_\d+$} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
set trunk_nets {}
set leaf_count 0
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match clk* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set stages {}
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_tree_stage $iterm]} {
      set drives_tree 1
      lappend stages [$iterm getInst]
    } elseif {[is_clock_gate_input $iterm]} {
      lappend stages [$iterm getInst]
    }
  }
  if {$drives_tree} {
    lappend trunk_nets $net
  } else {
    incr leaf_count
  }
  foreach inst $stages {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}

# A trunk net reaches each of its cell pins through a short stack of met1 and met2. The net's met1 and
# met2 shapes, with the pads of its vias on those layers, form one low-layer run wherever they touch. A
# run ends at a via to met3, whose met2 pad still belongs to it. A run is pin access when it touches
# exactly one of the net's own cell pins and reaches it by a shape on the pin's own layer, holds exactly
# one via to met3, and its whole extent, the box around all its shapes, is at most 1.5 um in each
# direction. Every met1 and met2 wire of any other run is a trunk segment off the trunk layers, and so
# is every wire of the net on a layer below met1 or above met4.
source [file join [file dirname [info script]] trunk_runs.tcl]

set routed 0
set off_layer 0
set access_count 0
set run_count 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "  trunk net not routed: [$net getName]"
    continue
  }
  incr routed
  set shapes [wire_shapes $wire]
  lassign [off_layer_runs $net $shapes] access runs
  incr access_count $access
  foreach run $runs {
    lassign $run wires extent touched
    incr run_count
    incr off_layer [llength $wires]
    puts [format "  low-layer run of %s: %d wires, extent %.2f um, %d pins touched" [$net getName] [llength $wires] $extent $touched]
  }
  foreach shape $shapes {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in $rule_clock_layers} {
      continue
    }
    set box [box_of $shape]
    set counted [expr {$layer ni {met1 met2}}]
    foreach run $runs {
      if {$box in [lindex $run 0]} {
        set counted 1
      }
    }
    if {!$counted} {
      continue
    }
    if {$layer ni {met1 met2}} {
      incr off_layer
    }
    puts [format "  trunk segment on %s: %s (%.2f %.2f) to (%.2f %.2f)" $layer [$net getName] \
      {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }
}
puts "trunk nets: [llength $trunk_nets], leaf nets: $leaf_count, pin-access shapes on met1/met2: $access_count, low-layer runs not pin access: $run_count"
if {$routed == 0} {
  puts "trunk segments off [join $rule_clock_layers /]: not counted, none of [llength $trunk_nets] trunk nets is routed"
  if {$stage ne "place"} {
    set failed 1
  }
} else {
  puts "trunk segments off [join $rule_clock_layers /]: $off_layer ($routed of [llength $trunk_nets] trunk nets routed)"
  if {$off_layer || $routed != [llength $trunk_nets]} {
    set failed 1
  }
}

# TRUNK SPACING
# Every wire segment and via pad of a trunk net on met3 or met4 must keep twice the layer's minimum
# spacing to every other shape of the block on its layer: other nets' wires and vias, supply wires and
# vias, block obstructions, pins of the block, and the pins and obstructions of the macros. The distance
# is taken between edges, and at corners along the diagonal. The trunk net's own shapes are not counted
# against it. Standard cells have no shapes on these layers. The reach is twice the layer's base minimum
# spacing, not the wider spacing that the rules ask beside wide metal.
set bin [ord::microns_to_dbu 5]
set trunk_of [dict create]
foreach net $trunk_nets {
  dict set trunk_of [$net getId] 1
}
set segments {}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[$shape isVia]} {
      foreach item [via_boxes $shape] {
        lassign $item layer box
        if {$layer in $rule_clock_layers} {
          lappend segments [list [$net getId] $layer $box]
        }
      }
    } elseif {[[$shape getTechLayer] getName] in $rule_clock_layers} {
      lappend segments [list [$net getId] [[$shape getTechLayer] getName] [box_of $shape]]
    }
  }
}
set reach [dict create]
foreach layer $rule_clock_layers {
  dict set reach $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
set bins [dict create]
set index 0
foreach segment $segments {
  lassign $segment id layer box
  lassign $box x_low y_low x_high y_high
  set margin [dict get $reach $layer]
  for {set i [expr {($x_low - $margin) / $bin}]} {$i <= ($x_high + $margin) / $bin} {incr i} {
    for {set j [expr {($y_low - $margin) / $bin}]} {$j <= ($y_high + $margin) / $bin} {incr j} {
      dict lappend bins $layer,$i,$j $index
    }
  }
  incr index
}
proc distance {box other} {
  lassign $box x_low y_low x_high y_high
  lassign $other left bottom right top
  set dx [expr {max(0, $left - $x_high, $x_low - $right)}]
  set dy [expr {max(0, $bottom - $y_high, $y_low - $top)}]
  return [expr {hypot($dx, $dy)}]
}
set close [dict create]
proc near_trunk {layer box owner kind name} {
  global bins bin segments reach close
  if {![dict exists $reach $layer]} {
    return
  }
  lassign $box x_low y_low x_high y_high
  set seen {}
  for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
    for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
      if {![dict exists $bins $layer,$i,$j]} {
        continue
      }
      foreach index [dict get $bins $layer,$i,$j] {
        if {$index in $seen || [dict exists $close $index]} {
          continue
        }
        lappend seen $index
        lassign [lindex $segments $index] id segment_layer segment_box
        if {$id eq $owner} {
          continue
        }
        set gap [distance $segment_box $box]
        if {$gap < [dict get $reach $layer]} {
          dict set close $index $kind
          puts [format "  trunk segment closer than twice minimum spacing on %s: %s (%.2f %.2f) to (%.2f %.2f), %.3f um from %s" \
            $layer [[odb::dbNet_getNet [ord::get_db_block] $id] getName] \
            {*}[lmap value $segment_box {ord::dbu_to_microns $value}] [ord::dbu_to_microns [expr {round($gap)}]] "$kind of $name"]
        }
      }
    }
  }
}
foreach net [$block getNets] {
  set id [$net getId]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[$shape isVia]} {
        foreach item [via_boxes $shape] {
          near_trunk {*}$item $id via [$net getName]
        }
      } else {
        near_trunk [[$shape getTechLayer] getName] [box_of $shape] $id wire [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          near_trunk [[$via_box getTechLayer] getName] [box_of $via_box] -1 "supply via" [$net getName]
        }
      } else {
        near_trunk [[$box getTechLayer] getName] [box_of $box] -1 "supply wire" [$net getName]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  near_trunk [[$box getTechLayer] getName] [box_of $box] -1 obstruction block
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      near_trunk [[$box getTechLayer] getName] [box_of $box] [[$bterm getNet] getId] pin [$bterm getName]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $reach [$layer getName]]} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    near_trunk [$layer getName] [box_of $rect] -1 "macro shape" [$inst getName]
  }
}
set close_count [dict size $close]
set kinds [dict create]
dict for {index kind} $close {
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "  trunk segments found close to a shape of kind $kind: $count"
}
puts "trunk segments closer than twice minimum spacing: $close_count of [llength $segments] trunk segments on [join $rule_clock_layers /]"
if {$close_count || ($routed == 0 && $stage ne "place")} {
  set failed 1
}

# PADDING
# A padded cell needs one free site on each side. Fill cells do not count as neighbours.
set padded [dict create]
foreach name $rule_padded_masters {
  dict set padded $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$rule_padding_sites * $site}]
set padding_violations 0
set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x_low x_high needs_padding
    if {!$needs_padding} {
      continue
    }
    incr padded_count
    set left [lindex $cells [expr {$index - 1}]]
    set right [lindex $cells [expr {$index + 1}]]
    if {($index > 0 && [lindex $left 1] > $x_low - $gap) || ($right ne "" && [lindex $right 0] < $x_high + $gap)} {
      incr padding_violations
    }
  }
}
puts "padding violations: $padding_violations of $padded_count padded cells"
if {$padding_violations} {
  set failed 1
}

# RESERVED TRACKS
# Any met4 shape of the block's own nets (wires, vias, pin-access stubs, supply straps and pins) that
# reaches into a reserved track counts. Over an SRAM the track is taken by the macro's own metal, so
# shapes that lie wholly inside a macro (the supply vias onto its bars) are counted apart. The SRAMs' own
# metal and the track obstructions do not count.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {x_low y_low x_high y_high} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x_low >= $left && $x_high <= $right && $y_low >= $bottom && $y_high <= $top} {
      return 1
    }
  }
  return 0
}
set over_macros 0
set reserved [reserved_tracks]
set first [lindex $reserved 0]
set pitch [expr {[lindex $reserved 1] - $first}]
set half [expr {[ord::microns_to_dbu $rule_track_width] / 2}]
proc on_reserved {x_low x_high} {
  global first pitch half
  set index [expr {int(floor(double($x_high + $half - $first) / $pitch))}]
  set centre [expr {$first + $index * $pitch}]
  return [expr {$index >= 0 && $centre - $half < $x_high && $centre + $half > $x_low}]
}
# A via counts by its whole outline when one of its layers is met4.
proc met4_boxes {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {"met4" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
      return [list [list [$shape xMin] [$shape xMax]]]
    }
    return {}
  }
  if {[[$shape getTechLayer] getName] eq "met4"} {
    return [list [list [$shape xMin] [$shape xMax]]]
  }
  return {}
}
set on_tracks 0
set signal_hits 0
set supply_hits 0
set pin_hits 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      foreach span [met4_boxes $shape] {
        if {[on_reserved {*}$span]} {
          incr signal_hits
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[[$via_box getTechLayer] getName] ne "met4" || ![on_reserved [$via_box xMin] [$via_box xMax]]} {
            continue
          }
          if {[over_macro [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]} {
            incr over_macros
          } else {
            incr supply_hits
            puts "  supply via on a reserved track: [$net getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]"
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "met4" && [on_reserved [$box xMin] [$box xMax]]} {
        incr supply_hits
        puts "  supply wire on a reserved track: [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4" && [on_reserved [$box xMin] [$box xMax]]} {
        incr pin_hits
      }
    }
  }
}
set on_tracks [expr {$signal_hits + $supply_hits + $pin_hits}]
puts "block shapes on reserved tracks: $on_tracks (signal $signal_hits, supply $supply_hits, pins $pin_hits) over [llength $reserved] tracks"
puts "supply shapes inside SRAM outlines, not counted: $over_macros"
if {$on_tracks} {
  set failed 1
}

if {$failed} {
  puts "RULES FAIL"
  exit 1
}
puts "RULES PASS"
