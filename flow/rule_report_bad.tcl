source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]
read_layout_libraries
read_db $build/eco/eco.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# BAD CASES
# In the layer case the trunk net into the clock hub loses its routing and gets an L-shaped met2 wire
# from its driver to the hub. In the spacing case an obstruction 2 um long stands 1.5 times the minimum
# spacing beside the middle of the net's longest wire on met3 or met4. In the split case the net keeps
# its routing and gains a run from the hub's input pin of a 1.2 um met1 wire and a 1.2 um met2 wire in
# line, each under the 1.5 um allowance but 2.5 um long together. In the bridge case it gains a 1 um
# met2 wire over the hub's input pin with a via up to met3 at each end and none down to the pin. In the
# pad case an obstruction stands 1.5 times the minimum spacing beside a met4 via pad of the net. The
# rule report must count each.
set case $::env(BAD_CASE)
set hub [$block findInst clock_hub]
if {$hub eq "NULL"} {
  error "no clock_hub in the routed design"
}
set net [[$hub findITerm A] getNet]
set driver {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {[$net getWire] eq "NULL" || $driver eq ""} {
  error "[$net getName] is not a routed, driven net"
}
file mkdir $build/rule_report_bad

if {$case eq "spacing"} {
  set longest {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {1} {
    set shape [odb::dbShape]
    if {![$iterator next $shape]} {
      break
    }
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met3 met4}} {
      continue
    }
    if {$longest eq "" || [$shape getLength] > [$longest getLength]} {
      set longest $shape
    }
  }
  if {$longest eq ""} {
    error "[$net getName] has no wire on met3 or met4"
  }
  set layer [$longest getTechLayer]
  set gap [expr {3 * [$layer getSpacing] / 2}]
  set half [ord::microns_to_dbu 1]
  set x [expr {([$longest xMin] + [$longest xMax]) / 2}]
  set y [expr {([$longest yMin] + [$longest yMax]) / 2}]
  if {[$longest getDX] > [$longest getDY]} {
    set bottom [expr {[$longest yMax] + $gap}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + [$layer getWidth]}]
  } else {
    set left [expr {[$longest xMax] + $gap}]
    odb::dbObstruction_create $block $layer $left [expr {$y - $half}] [expr {$left + [$layer getWidth]}] [expr {$y + $half}]
  }
  puts [format "bad case: obstruction on %s %.3f um beside %s" [$layer getName] [ord::dbu_to_microns $gap] [$net getName]]
  write_db $build/rule_report_bad/bad_spacing.odb
  exit
}

if {$case eq "bridge"} {
  set pin [[$hub findITerm A] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set scratch [odb::dbNet_create $block rule_report_bad_bridge]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer met3] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia M2M3_PR]
  $encoder addPoint [expr {$x + [ord::microns_to_dbu 1.0]}] $y
  $encoder addTechVia [$tech findVia M2M3_PR]
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
  puts "bad case: [$net getName] met2 bridge over [[$hub findITerm A] getName]"
  write_db $build/rule_report_bad/bad_bridge.odb
  exit
}

if {$case eq "pad"} {
  set met4 [$tech findLayer met4]
  set pad ""
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {$pad eq ""} {
    set shape [odb::dbShape]
    if {![$iterator next $shape]} {
      break
    }
    if {[$shape isVia]} {
      foreach item [via_boxes $shape] {
        if {[lindex $item 0] eq "met4"} {
          set pad [lindex $item 1]
        }
      }
    }
  }
  if {$pad eq ""} {
    error "[$net getName] has no via pad on met4"
  }
  lassign $pad x0 y0 x1 y1
  set left [expr {$x1 + 3 * [$met4 getSpacing] / 2}]
  odb::dbObstruction_create $block $met4 $left $y0 [expr {$left + [$met4 getWidth]}] $y1
  puts [format "bad case: obstruction on met4 beside a via pad of %s" [$net getName]]
  write_db $build/rule_report_bad/bad_pad.odb
  exit
}

if {$case eq "split"} {
  set pin [[$hub findITerm A] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [ord::microns_to_dbu 1.2]
  set scratch [odb::dbNet_create $block rule_report_bad_split]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer met1] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $step}] $y
  $encoder addTechVia [$tech findVia M1M2_PR]
  $encoder addPoint [expr {$x + 2 * $step}] $y
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
  puts "bad case: [$net getName] split run at [[$hub findITerm A] getName]"
  write_db $build/rule_report_bad/bad_split.odb
  exit
}

odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set from [$driver getBBox]
set to [[$hub findITerm A] getBBox]
set x [expr {([$from xMin] + [$from xMax]) / 2}]
set y [expr {([$to yMin] + [$to yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x [expr {([$from yMin] + [$from yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {([$to xMin] + [$to xMax]) / 2}] $y
$encoder end
puts "bad case: [$net getName] routed on met2 alone"
write_db $build/rule_report_bad/bad.odb
