source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trunk_runs.tcl]
source [file join [file dirname [info script]] trunk_keepouts.tcl]
source [file join [file dirname [info script]] held_routing.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
read_design $::env(METAL_FROM)

set block [ord::get_db_block]
set out $::env(METAL_OUT)
set report_dir [file dirname $out]
file mkdir $report_dir

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets $net
  }
}
keep_nets_on_layers $trunk_nets [lindex $rule_clock_layers 0] [lindex $rule_clock_layers end]

# CELLS AND NETS OF THE INPUT
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc compare_cells {before label} {
  set after [cell_states]
  set faults {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
      continue
    }
    lassign $state master x y orient status
    lassign [dict get $after $name] new_master new_x new_y new_orient new_status
    if {$new_master ne $master} {
      lappend faults "$name changed from $master to $new_master"
    }
    if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
      lappend faults "$name moved from $x $y $orient to $new_x $new_y $new_orient"
    }
    if {$new_status ne $status} {
      lappend faults "$name placement status changed from $status to $new_status"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added ([lindex $state 0])"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "  cell changed: $fault"
  }
  if {[llength $faults]} {
    error "metal eco: [llength $faults] cells differ from the input $label, but a metal-only change must keep\
      every cell, fill and ties included, with its master and place"
  }
  puts "metal eco: [dict size $after] cells $label, the same masters and places as in the input"
}

set input_cells [cell_states]
puts "metal eco: [dict size $input_cells] cells in [file tail $::env(METAL_FROM)]"

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}
set input_pins [net_pins]

# SPARE CELLS
# A spare is free while every input is on its group's tie net and every output is open, so that a used
# spare is known from the database alone in any later change.
set spare_types {nand nor inv buf mux flop}
set taken [dict create]
set touched [dict create]
set moved_pins {}
set untouchable {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc tie_net_of {inst} {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    error "metal eco: [$inst getName] is not a spare cell"
  }
  return [[ord::get_db_block] findNet ${group}_low]
}

proc spare_free {inst} {
  set tie [tie_net_of $inst]
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getNet] ne $tie} {
      return 0
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEAR is an instance name or a point in microns.
proc point_of {near} {
  set inst [[ord::get_db_block] findInst $near]
  if {$inst ne "NULL"} {
    return [center_of $inst]
  }
  if {[llength $near] == 2 && [string is double -strict [lindex $near 0]] && [string is double -strict [lindex $near 1]]} {
    return [list [ord::microns_to_dbu [lindex $near 0]] [ord::microns_to_dbu [lindex $near 1]]]
  }
  error "metal eco: $near is neither a cell nor a point"
}

proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# The flop's scan input and scan enable stay on the tie net, so the flop is on no chain and captures D
# in shift as well.
proc take_spare {type near} {
  global block taken spare_types
  if {$type ni $spare_types} {
    error "metal eco: no spare type $type, only [join $spare_types {, }]"
  }
  set point [point_of $near]
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_$type\$" $name] || [dict exists $taken $name] || ![spare_free $inst]} {
      continue
    }
    set length [distance $point [center_of $inst]]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $type left"
  }
  set tie [tie_net_of $best]
  foreach object [list $best $tie] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouchable $object
    }
  }
  set pins {}
  foreach iterm [signal_iterms $best INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {$type eq "flop" && $pin in {SCD SCE}} {
      continue
    }
    $iterm disconnect
    lappend pins $pin
  }
  touch $tie
  dict set taken [$best getName] $pins
  puts "metal eco: [$best getName] taken near $near, [microns $best_length] um away, [join $pins {, }] off [$tie getName]"
  return [$best getName]
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal eco: net $name exists"
  }
  touch [odb::dbNet_create [ord::get_db_block] $name]
  return $name
}

# An open pin of a taken spare goes onto a net.
proc connect {inst_name pin net_name} {
  global taken
  set iterm [find_iterm $inst_name $pin]
  if {[string match spare_* $inst_name] && ![dict exists $taken $inst_name]} {
    error "metal eco: $inst_name is not taken"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $inst_name/$pin is on [[$iterm getNet] getName], move it with move_load"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
  puts "metal eco: $inst_name/$pin on $net_name"
}

# A load pin of the input moves from its net to another.
proc move_load {inst_name pin net_name} {
  global moved_pins
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {![$iterm isInputSignal] || $old eq "NULL"} {
    error "metal eco: $inst_name/$pin is no connected load pin"
  }
  set net [find_net $net_name]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend moved_pins [list $inst_name $pin [$old getName] $net_name]
  puts "metal eco: $inst_name/$pin moved from [$old getName] to $net_name"
}

# CLOCK AND RESET OF A SPARE FLOP
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" \
    && ![string match *lclkp* [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]}]
}

proc pin_clocks {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "metal eco: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set length [distance $point [center_of [$iterm getInst]]]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# A leaf behind a clock gate is left out, since a spare flop there would be clocked only while the gate's
# enable is on.
proc clock_gated {net} {
  set start [$net getName]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[lsearch [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
        error "metal eco: clock net [$net getName] has no driver"
      }
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lclkp* $master]} {
      return 1
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      error "metal eco: $start is clocked through [$inst getName] ($master), neither a buffer nor a clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Leaf clock nets of a clock: below the trunk, not gated, driving register clock pins of that clock alone.
proc leaf_clock_nets {clock} {
  global block trunk_rule
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq $trunk_rule || [$net isSpecial]} {
      continue
    }
    set registers 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![register_clock_pin $iterm] || [pin_clocks $iterm] ne [list $clock]} {
        set other 1
        break
      }
      incr registers
    }
    if {$registers && !$other && ![clock_gated $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets of a reset tree: the root and the nets behind buffers and inverters from it that drive reset
# pins of registers of the clock. Each drives existing resets, so its polarity is the registers' own.
proc reset_nets {root clock} {
  set found {}
  set seen [dict create]
  set work [list [find_net $root]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set resets 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "RESET_B" && [[$inst getMaster] isSequential] \
          && ![string match spare_* [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [pin_clocks $clock_pin] eq [list $clock]} {
          incr resets
        }
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} $master]} {
        foreach output [signal_iterms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
    if {$resets} {
      lappend found $net
    }
  }
  return $found
}

proc nearest_net {nets point what} {
  set best ""
  foreach net $nets {
    set length [nearest_pin $net $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "metal eco: no $what"
  }
  return [list $best $best_length]
}

proc hook_flop {inst_name clock reset_root} {
  global taken
  if {![string match spare_*_flop $inst_name] || ![dict exists $taken $inst_name]} {
    error "metal eco: $inst_name is no taken spare flop"
  }
  set point [center_of [[ord::get_db_block] findInst $inst_name]]
  lassign [nearest_net [leaf_clock_nets $clock] $point "leaf clock net of $clock"] leaf leaf_length
  set registers [llength [lsearch -all [lmap iterm [$leaf getITerms] {$iterm isInputSignal}] 1]]
  connect $inst_name CLK [$leaf getName]
  lassign [nearest_net [reset_nets $reset_root $clock] $point "reset net of $clock from $reset_root"] reset reset_length
  connect $inst_name RESET_B [$reset getName]
  puts "metal eco: $inst_name clocked from leaf [$leaf getName] ($registers registers, nearest pin\
    [microns $leaf_length] um), reset from [$reset getName] ([microns $reset_length] um), SCD and SCE tied low"
}

# EDIT
source $::env(METAL_EDIT)
compare_cells $input_cells "after the edit"

# Every input of a taken spare must be on a net, every touched net must have exactly one driver, and a
# net whose pins changed must have been touched, or it would keep its old wires.
set faults {}
set edited_pins [net_pins]
foreach name [lsort -unique [concat [dict keys $input_pins] [dict keys $edited_pins]]] {
  set before [expr {[dict exists $input_pins $name] ? [dict get $input_pins $name] : "none"}]
  set after [expr {[dict exists $edited_pins $name] ? [dict get $edited_pins $name] : "none"}]
  if {$before ne $after && ![dict exists $touched $name]} {
    lappend faults "$name changed its pins outside take_spare, connect and move_load"
  }
}
dict for {name pins} $taken {
  foreach pin $pins {
    if {[[[$block findInst $name] findITerm $pin] getNet] eq "NULL"} {
      lappend faults "$name/$pin left open"
    }
  }
}
dict for {name net} $touched {
  set drivers [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$drivers != 1 && ($drivers > 1 || $loads)} {
    lappend faults "$name has $drivers drivers"
  }
}
foreach fault $faults {
  puts "  edit fault: $fault"
}
if {[llength $faults]} {
  error "metal eco: [llength $faults] faults in the edit"
}

# ROUTING
# Only the touched nets are routed again, the tie nets whose spares were taken among them. The trunk
# and every other net are held as in the patch stage.
set reroute [dict create]
dict for {name net} $touched {
  if {![$net isSpecial]} {
    dict set reroute $name $net
  }
}
puts "metal eco: [dict size $reroute] nets to route"
global_route -start_incremental
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
route_patch $reroute $report_dir/metal_drc.rpt

foreach object $untouchable {
  $object setDoNotTouch 1
}

# CHECKS
set unreached {}
dict for {name net} $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![trunk_pins_reached $net]} {
    lappend unreached $name
  }
}
puts "nets not reaching every pin: [llength $unreached] [join $unreached {, }]"
set antennas [check_antennas]
puts "antenna violations: $antennas"
set drc_report $report_dir/metal_drc_check.rpt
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
compare_cells $input_cells "after routing"

if {$violations || $antennas || [llength $unreached]} {
  set failed [file rootname $out]_failed.odb
  write_db $failed
  error "metal eco: $violations router violations, $antennas antenna nets, [llength $unreached] nets not\
    reaching every pin, left in $failed"
}
write_db $out
write_def [file rootname $out].def
write_verilog [file rootname $out].v
set listing [open [file rootname $out]_nets.txt w]
dict for {name pins} $taken {
  puts $listing "used $name [[[$block findInst $name] getMaster] getName]"
}
foreach item $moved_pins {
  puts $listing "moved [join $item { }]"
}
foreach name [lsort [dict keys $reroute]] {
  puts $listing "rerouted $name"
}
close $listing
puts "metal eco figures: [dict size $taken] spares used, [llength $moved_pins] load pins moved,\
  [dict size $reroute] nets routed again, 0 cells added, removed, moved or resized"

# TIMING
# Extracted with the flow's own rules, as in the patch stage.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef [file rootname $out].spef
read_spef [file rootname $out].spef
report_corners metal
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/hold_$corner.rpt
}
set paths $report_dir/metal_paths.rpt
file delete $paths
foreach item $moved_pins {
  set pin [sta::find_pin [lindex $item 0]/[lindex $item 1]]
  report_checks -through $pin -path_delay min_max -format full_clock_expanded -digits 3 >> $paths
}
dict for {name pins} $taken {
  if {"CLK" in $pins} {
    report_checks -to [sta::find_pin $name/D] -path_delay min_max -format full_clock_expanded -digits 3 >> $paths
    set clock_pin [sta::find_pin $name/CLK]
    puts [format "metal eco: %s/CLK clock arrival %.3f ns latest, %.3f ns earliest over the corners" $name \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
}
