source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
read_layout_libraries
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$::env(CHECK_STAGE)/$::env(CHECK_STAGE).odb"}]
read_db $database
source $build/rules/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
# The outline is frozen with the RTL.
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [ord::microns_to_dbu 2627.52] \
  && [$die yMax] == [ord::microns_to_dbu 1751.68]}] [format "die %.2f x %.2f um (frozen 2627.52 x 1751.68 um)" \
  [um [$die dx]] [um [$die dy]]]
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - 1.5) < 0.002}] [format "die ratio %.4f (3:2)" $ratio]
set insets [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
check [expr {[tcl::mathfunc::min {*}$insets] >= [ord::microns_to_dbu 10.0] && [tcl::mathfunc::max {*}$insets] < [ord::microns_to_dbu 11.0]}] \
  "core inset [lmap inset $insets {um $inset}] um (10 um)"

# UTILIZATION
# Starting utilization counts cells, taps and macros over the core. The frozen outline was sized for 46%,
# and a netlist more than one point away from it is not the frozen design.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *__tapvpwrvgnd_* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.0f um2, taps %.0f um2, SRAMs %.0f um2, core %.0f um2" \
  $cell_area $tap_area $macro_area $core_area]
check [expr {abs($utilization - 46.0) <= 1.0}] [format "starting utilization %.2f%% (46%% within 1 point)" $utilization]

# MACROS
# A macro is flush with a core edge or leaves rows of at least 14 um beside its halo, because narrower rows
# get no tap. An edge with routed pins is never flush, so that each port-1 group gets its tie cell beside it.
set reserved [reserved_tracks]
set clearance [reserved_clearance]
set halo [ord::microns_to_dbu 10.0]
set least_margin [expr {$halo + [ord::microns_to_dbu 14.0]}]
set landing [ord::microns_to_dbu $rule_via_landing]
set stub [ord::microns_to_dbu 1.5]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc routed {iterm} {
  set net [$iterm getNet]
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

proc pin_layer {iterm} {
  return [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

# Least distance from a span to the edge of a reserved track's footprint, negative on an overlap.
proc track_margin {low high} {
  global reserved clearance
  set margin {}
  foreach centre $reserved {
    set distance [expr {max($low - ($centre + $clearance), ($centre - $clearance) - $high)}]
    if {$margin eq "" || $distance < $margin} {
      set margin $distance
    }
  }
  return $margin
}

check [expr {[llength $macros] == 6}] "[llength $macros] SRAM macros (6)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}] "$name turned a quarter ([$inst getOrient])"

  set distances [dict create west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {![routed $iterm]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach {edge touches} [list west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
        south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
      if {$touches && $edge ni $pin_edges} {
        lappend pin_edges $edge
      }
    }
  }
  set bad_edges {}
  dict for {edge distance} $distances {
    if {($distance != 0 || $edge in $pin_edges) && $distance < $least_margin} {
      lappend bad_edges "$edge [um $distance]"
    }
  }
  check [expr {[llength $bad_edges] == 0}] \
    "$name: core margins [lmap {edge distance} $distances {format %s\ %.2f $edge [um $distance]}] um, pins on [lsort $pin_edges], too close: $bad_edges"

  # Every routed met4 pin on the port-0 edge, with the 1.5 um stub that reaches it from outside, lies
  # between reserved tracks with the layer's spacing. A routed met4 pin on another edge is reached by a
  # via at the macro edge, so a via landing at its outer end, on the pin or straddling the edge, must be
  # clear.
  set column {}
  foreach iterm [$inst getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]]} {
      set column [expr {[[$iterm getBBox] xMax] == [$box xMax] ? "east" : "west"}]
      break
    }
  }
  set hits {}
  set least {}
  foreach iterm [$inst getITerms] {
    if {![routed $iterm] || [pin_layer $iterm] ne "met4"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      set span [expr {$column eq "east" ? [list [$pin xMin] [expr {[$pin xMax] + $stub}]] \
        : [list [expr {[$pin xMax] - $landing}] [expr {[$pin xMax] + $landing / 2}]]}]
    } elseif {[$pin xMin] == [$box xMin]} {
      set span [expr {$column eq "west" ? [list [expr {[$pin xMin] - $stub}] [$pin xMax]] \
        : [list [expr {[$pin xMin] - $landing / 2}] [expr {[$pin xMin] + $landing}]]}]
    } else {
      set span [list [$pin xMin] [$pin xMax]]
    }
    set margin [track_margin {*}$span]
    if {$least eq "" || $margin < $least} {
      set least $margin
    }
    if {$margin < 0} {
      lappend hits [[$iterm getMTerm] getName]
    }
  }
  check [expr {[llength $hits] == 0}] [format "%s: %d routed met4 pins or their landings within spacing of a reserved track, least margin %.3f um %s" \
    $name [llength $hits] [um $least] $hits]

  # No standard cell within the 10 um halo.
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$name: $intruders cells inside the 10 um halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check [expr {$soft == 4}] "$soft soft blockages in the access channels (4)"

# PINS
set row_end 0
foreach inst $macros {
  set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
}
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  set edge [edge_of $box]
  switch -glob -- $name {
    adc* - clk_adc - rst_adc_n { set ok [expr {$edge eq "west"}] }
    pos_* { set ok [expr {$edge eq "east"}] }
    clk_core - rst_core_n {
      set ok [expr {$edge eq "north" && [$die xMax] - [$box xMin] <= [ord::microns_to_dbu 20.0]}]
    }
    reg_* - clk_reg - rst_reg_n { set ok [expr {$edge eq "north" && [$box xMin] > $row_end}] }
    scan_* - test_mode { set ok [expr {$edge eq "south" && [$box xMin] > $row_end}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# RESERVED TRACKS AND LAYERS
set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $rule_reserved_layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    incr obstructed
  }
}
check [expr {$obstructed == [llength $reserved]}] "$obstructed of [llength $reserved] reserved met4 tracks obstructed over the full height"
set level_name [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set level_name [$layer getRoutingLevel] [$layer getName]
  }
}
set signal_layers "[dict get $level_name [$block getMinRoutingLayer]]-[dict get $level_name [$block getMaxRoutingLayer]]"
set clock_layers "[dict get $level_name [$block getMinLayerForClock]]-[dict get $level_name [$block getMaxLayerForClock]]"
check [expr {$signal_layers eq "met1-met4"}] "signal layers $signal_layers (met1-met4)"
check [expr {$clock_layers eq [join $rule_clock_layers -]}] "clock layers $clock_layers ([join $rule_clock_layers -])"
check [expr {[$block findNonDefaultRule clock_trunk] ne "NULL"}] "clock trunk rule present"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
