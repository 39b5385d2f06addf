source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]
source [file join [file dirname [info script]] trunk_keepouts.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
read_design $::env(ECO_FROM)

set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir [file dirname $out]

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets $net
  }
}
keep_nets_on_layers $trunk_nets [lindex $rule_clock_layers 0] [lindex $rule_clock_layers end]

# TRUNK MISSES
# The rule report of the routed design lists each trunk segment off the trunk layers or too close to
# another shape. ECO_REPORT can also name the reports of later rounds that were not kept, so that a round
# mends what those rounds ran into as well. A line that names no net of the design stops the stage.
set misses {}
foreach report $::env(ECO_REPORT) {
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {![regexp {^  trunk segment (?:closer than twice minimum spacing )?on (met\d): (\S+) \(([\d.]+) ([\d.]+)\) to \(([\d.]+) ([\d.]+)\)(?:, [\d.]+ um from \S+(?: \S+)? of (\S+))?$} \
        $line -> layer name x0 y0 x1 y1 neighbour]} {
      continue
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "rule report names no net of the design: $name"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    lappend misses [list $net $box $neighbour $layer]
  }
  close $in
}
puts "eco: [llength $misses] trunk segments to mend"
if {[llength $misses] == 0} {
  error "the rule report lists no trunk segment to mend"
}

# WINDOWS AND RIP-UP
# Each miss gets a window with shoulders at the narrow input pin of its net next to it. The net is routed
# again, with every other net that has a shape within a micron of the miss or the window.
proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc pins_extent {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
      continue
    }
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [expr {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0}]
}
# A trunk wire that came too close to a supply shape gets a halo of one minimum spacing around each
# shape of that supply on its layer nearby.
proc supply_halos {net layer_name area} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set halo [$layer getSpacing]
  set made {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $boxes {
        if {[$shape getTechLayer] ne $layer || ![overlaps $area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
          continue
        }
        set x0 [expr {[$shape xMin] - $halo}]
        set y0 [expr {[$shape yMin] - $halo}]
        set x1 [expr {[$shape xMax] + $halo}]
        set y1 [expr {[$shape yMax] + $halo}]
        foreach {a0 b0 a1 b1} [list $x0 $y0 [$shape xMin] $y1  [$shape xMax] $y0 $x1 $y1 \
            [$shape xMin] $y0 [$shape xMax] [$shape yMin]  [$shape xMin] [$shape yMax] [$shape xMax] $y1] {
          lappend made [odb::dbObstruction_create $block $layer $a0 $b0 $a1 $b1]
        }
      }
    }
  }
  return $made
}
# When every miss is a trunk wire too close to another signal net's wire, only those other nets are
# routed again, around the held trunk, which keeps them three spacings away. Rerouting the trunk net
# as well moved a miss onto met2 at a driver's output pin, round after round.
set clearance_only 1
foreach miss $misses {
  lassign $miss net box neighbour layer
  set other [expr {$neighbour eq "" ? "NULL" : [$block findNet [string map {\\ {}} $neighbour]]}]
  if {$other eq "NULL" || [$other isSpecial] || [$other getNonDefaultRule] eq $trunk_rule} {
    set clearance_only 0
  }
}
if {$clearance_only} {
  puts "eco: every miss is close to a signal wire, so only those nets are routed again"
}
set keepouts [strap_halos]
set areas {}
set reroute [dict create]
set pins_done [dict create]
set near [ord::microns_to_dbu 2.0]
foreach miss $misses {
  lassign $miss net box neighbour layer
  if {$clearance_only} {
    set other [$block findNet [string map {\\ {}} $neighbour]]
    dict set reroute [$other getName] $other
    continue
  }
  dict set reroute [$net getName] $net
  if {$neighbour ne ""} {
    set other [$block findNet [string map {\\ {}} $neighbour]]
    if {$other eq "NULL"} {
    } elseif {[$other isSpecial]} {
      # The trunk net is routed again whole, and halos beside the one shape alone let it meet another
      # supply shape elsewhere. Every supply shape on met3 and met4 within its pins' extent gets one,
      # but for those near a pin of the net, which would close the via stack straight up from the pin.
      set extent [grow [pins_extent $net] [ord::microns_to_dbu 5.0]]
      set pin_areas {}
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lappend pin_areas [grow [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] [ord::microns_to_dbu 2.0]]
      }
      foreach supply [$block getNets] {
        if {![$supply isSpecial]} {
          continue
        }
        foreach halo_layer {met3 met4} {
          foreach obstruction [supply_halos $supply $halo_layer $extent] {
            set shape [$obstruction getBBox]
            set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[lsearch -exact [lmap area $pin_areas {overlaps $area $shape_box}] 1] >= 0} {
              odb::dbObstruction_destroy $obstruction
            } else {
              lappend keepouts $obstruction
            }
          }
        }
      }
    } else {
      dict set reroute [$other getName] $other
    }
  }
  lappend areas $box
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    if {![trunk_window_pin $iterm] || ![overlaps [grow $box $near] $pin_box]} {
      continue
    }
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pins_done $key]} {
      dict set pins_done $key 1
      lappend keepouts {*}[pin_window $iterm 1]
      lappend areas [grow $pin_box [ord::microns_to_dbu 0.5]]
    }
  }
}
# Route windows of the whole-design pass stay, so that the nets around them keep their access.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[trunk_window_pin $iterm] && ![dict exists $pins_done $key]} {
      lappend keepouts {*}[pin_window $iterm 0]
    }
  }
}
set margin [ord::microns_to_dbu 1.0]
set areas [lmap area $areas {grow $area $margin}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set hit 0
  while {!$hit} {
    set shape [odb::dbShape]
    if {![$iterator next $shape]} {
      break
    }
    set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach area $areas {
      if {[overlaps $area $shape_box]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set reroute [$net getName] $net
  }
}
puts "eco: [dict size $pins_done] pin windows, [dict size $reroute] nets routed again"

# ROUTE AGAIN
global_route -start_incremental
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# The trunk nets that are not routed again are held, as in the routing stage, so that the router neither
# moves them nor brings the rerouted nets closer to them than the held spacing.
set held [freeze_trunk_wires [lmap net $trunk_nets {expr {[dict exists $reroute [$net getName]] ? [continue] : $net}}]]
detailed_route -output_drc [file rootname $out]_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
thaw_trunk_wires $held

# ANTENNAS
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# The detailed router repairs antennas itself and inserts lone diodes, which get their partners here too,
# in the rounds of the routing stage (antenna_rounds).
antenna_rounds eco $trunk_nets [file rootname $out]_drc.rpt [file rootname $out]_antenna_round
split_diode_wires eco $trunk_nets [file rootname $out]_drc.rpt [file rootname $out]_antenna
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
write_db $out
write_def [file rootname $out].def

# CHECKS
set antennas [check_antennas]
puts "antenna violations: $antennas"
set drc_report [file rootname $out]_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations 0
set in [open $drc_report]
foreach line [split [read $in] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $in
puts "router violations: $violations"

# Every diode must have the two partners that the routing stage gives it, since one diode alone leaves
# nets over the sign-off ratio. A round with a lone diode is not kept.
set lone [lone_diodes]
foreach name $lone {
  puts "  diode without partners: $name"
}
puts "diodes without partners: [llength $lone]"
# A round with router violations is not kept, and its shorts would stop the extraction.
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef [file rootname $out].spef
  read_spef [file rootname $out].spef
  report_corners eco
}
