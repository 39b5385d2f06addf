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

# CLOCK TRUNK
# Clock ports are the inputs named clk*. Trunk nets run from a clock port through buffers, inverters and clock gates up to the last stage ahead
# of registers. A net whose loads are all register or macro clock pins is a leaf and is not a trunk net.
proc is_clock_stage {master} {
  return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*|sdlclkp|dlclkp)_\d+$} [$master getName]]
}
set trunk_nets {}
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
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_clock_stage $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend stages [$iterm getInst]
    }
  }
  if {[llength $stages] == 0} {
    continue
  }
  lappend trunk_nets $net
  foreach inst $stages {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}

set routed 0
set off_layer 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  foreach shape [wire_shapes $wire] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ni $rule_clock_layers} {
      incr off_layer
      puts [format "  trunk segment on %s: %s (%.2f %.2f) to (%.2f %.2f)" [[$shape getTechLayer] getName] \
        [$net getName] [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
}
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
