# HELD NETS
# The met3 and met4 wires of the clock nets below the trunk stand grown by one minimum spacing, so that
# the patch's wires keep twice the spacing from them there. On the next track a rerouted register output
# ran 70 um beside a mid-level clock net for 7.7 fF of coupling and made the latest clock arrival 2 ps
# later. Grown on met1 and met2 as well, they shut in pins of start cells.
proc hold_nets {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        foreach item [via_boxes $shape] {
          lassign $item layer_name box
          set layer [[ord::get_db_tech] findLayer $layer_name]
          set grow [expr {$clock && $layer_name in {met3 met4} ? [$layer getSpacing] : 0}]
          lassign $box x0 y0 x1 y1
          odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
            [expr {$y1 + $grow}] NONE
        }
        continue
      }
      set layer [$shape getTechLayer]
      set grow [expr {$clock && [$layer getName] in {met3 met4} ? [$layer getSpacing] : 0}]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

proc route_patch {reroute report} {
  global trunk_nets
  set trunk [dict create]
  set complete {}
  foreach net $trunk_nets {
    dict set trunk $net 1
    if {![dict exists $reroute [$net getName]] && [trunk_pins_reached $net]} {
      lappend complete $net
    }
  }
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $trunk $net] && ![dict exists $reroute [$net getName]]} {
      lappend others $net
    }
  }
  set frozen [freeze_trunk_wires $complete]
  set held [hold_nets $others]
  puts "patch route: [llength $held] other nets held"
  set failed [catch {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -skip_antennas
  } message]
  thaw_trunk_wires $held
  thaw_trunk_wires $frozen
  if {$failed} {
    error $message
  }
}
