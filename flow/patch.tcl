source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]
source [file join [file dirname [info script]] trunk_keepouts.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] held_routing.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
read_design $::env(PATCH_FROM)
source $::env(PATCH_CONES)

set block [ord::get_db_block]
set out $::env(PATCH_OUT)
set report_dir [file dirname $out]
file mkdir $report_dir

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
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# START CELLS
# Every cell of the start stays where it is. Its placement status is kept and set again at the end, and
# in between every start cell is locked, so that legalization moves only the new cells.
set start_status [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "patch: [dict size $start_status] start cells, [llength $start_fill] fill cells"

proc lock_start_cells {} {
  global start_status
  set block [ord::get_db_block]
  dict for {name state} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# START FILL
# Fill comes out before any new cell is placed. The start's fill cells that no new cell covers go back
# with their own names and places, and new fill closes the gaps that are left.
proc remove_fill {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc restore_fill {} {
  global start_fill fillers
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set kept 0
  set dropped {}
  foreach item $start_fill {
    lassign $item name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$low < $right && $high > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement -prefix PATCH_FILL_ $fillers
  global_connect
  set ::fill_removed $dropped
  puts "patch fill: $kept start fill cells kept, [llength $dropped] removed"
}

# NEW GATES
# Each gate of the changed registers' cones is copied from the new netlist. Inside a cone the nets are
# new. A leaf is the net of the register, macro pin or port of the same name in the start, or a net of
# the start's logic that was proved equal to the cone's net there.
set new_nets [dict create]
set touched [dict create]
proc patch_net {reference} {
  global new_nets touched
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch: leaf cell $name is not in the start"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: leaf cell $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block patch_leaf_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
        $iterm connect $net
      }
      dict set touched [$net getName] $net
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "patch: reused net $name is not in the start"
      }
      dict set touched [$net getName] $net
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "patch: leaf port $name is not in the start"
      }
      set net [$bterm getNet]
      dict set touched [$net getName] $net
      return $net
    }
  }
  error "patch: unknown leaf kind $kind"
}

set new_insts {}
foreach gate $patch_gates {
  lassign $gate name master_name source pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach item $pins {
    set pin [lindex $item 0]
    [$inst findITerm $pin] connect [patch_net [lrange $item 1 end]]
  }
  lappend new_insts $inst
}

set old_nets {}
foreach target $patch_targets {
  lassign $target name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: changed register $name is not in the start"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [patch_net [lrange $target 2 end]]
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  puts "patch: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}
puts "patch: [llength $new_insts] gates and [dict size $new_nets] nets added"

# SWEEP
# A start gate whose outputs drive nothing any more is removed, and so are the gates behind it that
# then drive nothing. A diode stays with its net while the net has other pins.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      incr count
    }
  }
  return $count
}

set removed {}
set removed_nets 0
set old_names [lmap net $old_nets {$net getName}]
set work $old_names
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [sinks $net] > 0} {
    continue
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend diodes [$iterm getInst]
    }
  }
  set removable 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [lsearch -exact $new_insts $inst] >= 0} {
      set removable 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
        set removable 0
      }
    }
  }
  if {!$removable} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend work [$input getName]
        dict set touched [$input getName] $input
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  foreach inst $diodes {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
}
# Nets that the sweep left without a load go too, such as the second output of a removed adder or the
# unused sum of an adder whose carry stays. The output pin is then left open.
foreach name [lsort -unique [concat $old_names [dict keys $touched]]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [sinks $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend removed [list [[$iterm getInst] getName] sky130_fd_sc_hd__diode_2]
      odb::dbInst_destroy [$iterm getInst]
    } else {
      puts "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left open"
      $iterm disconnect
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
  incr removed_nets
}
foreach item $removed {
  puts "patch removed: [lindex $item 0] [lindex $item 1]"
}
puts "patch: [llength $removed] start cells and $removed_nets nets removed"

# PLACEMENT
# A new gate starts at the middle of the pins that it connects, found by a few passes over the cone, and
# legalization puts it on the nearest free sites with the padding rule, every start cell locked.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target_names [dict create]
foreach target $patch_targets {
  dict set target_names [lindex $target 0] 1
}
set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] ""
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set name [$other_inst getName]
        if {[dict exists $placed $name]} {
          set point [dict get $placed $name]
          if {$point eq ""} {
            continue
          }
        } elseif {[$other isOutputSignal] || [dict exists $target_names $name]} {
          set point [pin_point $other]
        } else {
          continue
        }
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set placed [$inst getName] [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}

source [file join [file dirname [info script]] patch_place.tcl]
set reach [ord::microns_to_dbu 80]
set points [lmap inst $new_insts {dict get $placed [$inst getName]}]
set spare_insts {}
if {$::env(PATCH_SPARES)} {
  source [file join [file dirname [info script]] patch_spares.tcl]
  set points [concat $points [lmap inst $spare_insts {$inst getLocation}]]
}
set shapes [held_shapes [dict merge $new_nets $touched] $points $reach]
puts "patch placement: $shapes met1 and met2 shapes of held nets near the cones"

remove_fill
lock_start_cells
foreach inst $new_insts {
  set point [dict get $placed [$inst getName]]
  if {$point eq ""} {
    error "patch: no place found for [$inst getName]"
  }
  $inst setLocation {*}$point
}
set failed [place_new_cells [concat $new_insts $spare_insts] $reach]
# A spare group with a cell that finds no place is left out whole.
set dropped_groups {}
foreach name $failed {
  if {[regexp {^(spare_\d+)_} $name -> group]} {
    lappend dropped_groups $group
  }
}
set dropped_groups [lsort -unique $dropped_groups]
foreach group $dropped_groups {
  [$block findNet ${group}_low] setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy [$block findNet ${group}_low]
  puts "spare group $group left out: no free sites with open pins within 80 um"
}
set failed [lsearch -all -inline -not -glob $failed spare_*]
if {[llength $failed]} {
  error "patch: no free sites with open pins within 80 um for [join $failed {, }]"
}
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend spare_insts $inst
  }
}
puts "spare groups: [expr {[llength $spare_insts] / $group_size}] placed, [llength $spare_insts] cells"

# TIMING OF THE NEW GATES
# The gates come with the sizes that synthesis gave them. Repair may size them and buffer their nets,
# on placement estimates, while every start cell and net is held untouched. Its margin stands for the
# detours of the later routes.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set patch_net_names [dict create]
foreach name [dict keys $new_nets] {
  dict set patch_net_names $name 1
}
foreach name [dict keys $touched] {
  dict set patch_net_names $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_net_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_corners placed
repair_design -slew_margin 10 -cap_margin 10
repair_patch_setup 0.3
foreach target $patch_targets {
  report_checks -to [sta::find_pin [lindex $target 0]/[lindex $target 1]] -path_delay max -format full \
    -fields {slew cap fanout} -digits 3 >> $report_dir/patch_placed_paths.rpt
}
set count 0
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] || [[$inst getMaster] isFiller] || [string match spare_* $name]} {
    continue
  }
  if {![string match patch_* $name]} {
    $inst rename patch_repair_$count
    incr count
  }
  lappend new_insts $inst
}
set new_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $start_nets [$net getName]]} {
    dict set new_nets [$net getName] $net
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } else {
    dict set touched $name $net
  }
}
puts "patch repair: $count buffers added"
foreach inst $new_insts {
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] ne ""} {
    $inst setLocation {*}[dict get $placed [$inst getName]]
  }
}
set failed [place_new_cells $new_insts $reach]
if {[llength $failed]} {
  error "patch: no free sites with open pins within 80 um for [join $failed {, }]"
}
estimate_parasitics -placement
report_corners repaired
foreach inst [$block getInsts] {
  $inst setDoNotTouch [string match spare_* [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [string match spare_* [$net getName]]
}
set moved_start 0
dict for {name state} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[lrange $state 1 2] ne [$inst getLocation]} {
    incr moved_start
    puts "patch: start cell $name moved"
  }
}
if {$moved_start} {
  error "patch: $moved_start start cells moved in legalization"
}
set distance 0.0
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    continue
  }
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "patch placement: %d gates placed, largest move from the cone's middle %.1f um" \
  [llength $new_insts] [expr {$distance / [$block getDbUnitsPerMicron]}]]
restore_fill
check_placement -verbose

# ROUTING
# Only the new nets and the start nets whose pins changed are routed again. Every other net is held: the
# trunk as in the routing stage, grown by three spacings, and the rest as special wires of their own
# shapes, which the detailed router neither moves nor rips up. A held via also stands as plain boxes of
# its pads, because the router went through the pads of held vias and shorted them.
set reroute [dict merge $new_nets $touched]
dict for {name net} $reroute {
  if {[$net isSpecial]} {
    dict unset reroute $name
  }
}
puts "patch: [dict size $reroute] nets to route"

# A pin that the router finds shut in moves its cell to the next place with open pins, and so does a new
# cell under a short or spacing violation of a routed net, and the route starts again. An edit of the
# placement runs inside the first incremental global route.
proc violation_cells {report} {
  global block
  set cells {}
  set in [open $report]
  set text [read $in]
  close $in
  foreach {match nets x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set names [lmap {whole name} [regexp -all -inline {net:(\S+)} $nets] {set name}]
    set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    set found 0
    foreach {whole name} [regexp -all -inline {inst:((?:patch|spare)_\S+)} $nets] {
      lappend cells $name
      set found 1
    }
    foreach inst [$block getInsts] {
      if {![string match patch_* [$inst getName]] && ![string match spare_* [$inst getName]]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] > [lindex $box 2] || [$cell xMax] < [lindex $box 0] || [$cell yMin] > [lindex $box 3] \
          || [$cell yMax] < [lindex $box 1]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
          lappend cells [$inst getName]
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "patch: router violation of [join $names { and }] at $x0 $y0 with no new cell under it"
    }
  }
  return [lsort -unique $cells]
}

proc route_changed_nets {edit} {
  global reroute block report_dir reach forbidden
  set moved_cells {}
  for {set attempt 0} {1} {incr attempt} {
    global_route -start_incremental
    if {$attempt == 0} {
      uplevel #0 $edit
    }
    if {[llength $moved_cells]} {
      remove_fill
      set margin [ord::microns_to_dbu 3.0]
      foreach name $moved_cells {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        dict lappend forbidden $name [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        $inst setPlacementStatus NONE
      }
      row_spans
      foreach name $moved_cells {
        if {![place_near [$block findInst $name] $reach]} {
          error "patch: no other place with open pins for $name"
        }
        if {[string match spare_* $name]} {
          [$block findInst $name] setPlacementStatus LOCKED
        }
      }
      restore_fill
    }
    dict for {name net} $reroute {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    if {[catch {route_patch $reroute $report_dir/patch_drc.rpt} message]} {
      if {$attempt == 8 || ![regexp {No access point for ([^/ ]+)/(\S+)} $message -> cell pin]
          || !([string match patch_* $cell] || [string match spare_* $cell])} {
        error $message
      }
      set moved_cells [list $cell]
      puts "patch route: no access point for $cell/$pin, the cell moves"
      continue
    }
    detailed_route -check_only -output_drc $report_dir/patch_route_check.rpt
    set moved_cells [violation_cells $report_dir/patch_route_check.rpt]
    if {[llength $moved_cells] == 0} {
      return
    }
    if {$attempt == 8} {
      error "patch: router violations left at [join $moved_cells {, }]"
    }
    puts "patch route: router violations at [join $moved_cells {, }], the cells move"
  }
}

write_db $report_dir/patch_placed.odb
route_changed_nets {}

# ANTENNAS
# A patch net over the antenna ratio gets a diode with its two partners beside its farthest load, each
# placed like the new gates, and is routed again with the rest held.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
proc add_diodes {net} {
  global block diode_master diodes reach
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_point $iterm]
    }
  }
  set far ""
  set distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $driver eq ""} {
      continue
    }
    set point [pin_point $iterm]
    set length [expr {abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])}]
    if {$length > $distance} {
      set distance $length
      set far $point
    }
  }
  if {$far eq ""} {
    error "patch: antenna net [$net getName] has no driver or load"
  }
  set name patch_diode_$diodes
  incr diodes
  foreach instance [list $name ${name}_partner1 ${name}_partner2] {
    set inst [odb::dbInst_create $block $diode_master $instance]
    [$inst findITerm DIODE] connect $net
    $inst setLocation {*}$far
    if {![place_near $inst $reach]} {
      error "patch: no place with an open pin for $instance"
    }
  }
}

for {set round 1} {$round <= 3} {incr round} {
  set violating {}
  dict for {name net} $reroute {
    if {[check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  if {[llength $violating] == 0} {
    break
  }
  puts "patch antenna round $round: [join [lmap net $violating {$net getName}] {, }]"
  route_changed_nets {
    remove_fill
    row_spans
    foreach net $violating {
      add_diodes $net
    }
    restore_fill
  }
}

dict for {name state} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $state 0]
  }
}
write_db $out
write_def [file rootname $out].def
write_verilog $report_dir/durian_ssc.v

# FIGURES
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && ![[$inst getMaster] isFiller]} {
    lappend added $name
  }
}
set patch_fill 0
foreach inst [$block getInsts] {
  if {[string match PATCH_FILL_* [$inst getName]]} {
    incr patch_fill
  }
}
puts "patch figures: [llength $added] cells added, [llength $removed] removed, 0 moved, [dict size $reroute] nets routed again"
puts "patch fill: [llength $fill_removed] start fill cells removed, $patch_fill new fill cells"
set listing [open $report_dir/patch_cells.txt w]
foreach name [lsort $added] {
  puts $listing "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach item [lsort -index 0 $removed] {
  puts $listing "removed [lindex $item 0] [lindex $item 1]"
}
foreach name [lsort $fill_removed] {
  puts $listing "fill removed $name"
}
foreach name [lsort [dict keys $reroute]] {
  puts $listing "rerouted $name"
}
close $listing

# CHECKS
set antennas [check_antennas]
puts "antenna violations: $antennas"
set drc_report $report_dir/patch_drc_check.rpt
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
set lone [lone_diodes]
foreach name $lone {
  puts "  diode without partners: $name"
}
puts "diodes without partners: [llength $lone]"
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef [file rootname $out].spef
  read_spef [file rootname $out].spef
  report_corners patch
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $report_dir/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $report_dir/hold_$corner.rpt
  }
  foreach target $patch_targets {
    set name [lindex $target 0]
    set pin [sta::find_pin $name/[lindex $target 1]]
    report_checks -to $pin -path_delay min_max -format full -digits 3 >> $report_dir/patch_paths.rpt
  }
}
if {$violations || $antennas || [llength $lone]} {
  error "patch: $violations router violations, $antennas antenna nets, [llength $lone] diodes without partners"
}
