source [file join [file dirname [info script]] corners.tcl]
set source_stage $::env(CTS_FROM)
read_design $build/$source_stage/$source_stage.odb

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
# A tie cell beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# CLOCK GATES TO THEIR REGISTERS
# The placer leaves each gate near its enable logic, up to 700 um from the registers it clocks. Every
# gate moves to the centre of its registers, so its branch of the tree stays short. The enable path has
# a whole cycle.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets $gated
  lassign [centroid [clock_loads $gated]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK TRUNK
# clk_core enters at the north-east corner. The trunk runs from the entry to a hub, and from the hub to
# one tap for each cluster of sinks, with a clkbuf_16 about every millimetre. The tree builder then
# builds the leaves from the taps.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_step [dbu 1000]
set trunk_insts {}
set trunk_nets {}

proc add_clock_buffer {master name input loads location} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters along an L-shaped path, the first leg in the given direction. Returns the net at the end.
proc add_trunk_path {name input loads from to first_leg} {
  global trunk_master trunk_step trunk_insts trunk_nets
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, round(double($length) / $trunk_step))}]
  set net $input
  for {set index 1} {$index <= $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    if {$first_leg eq "vertical"} {
      set leg [expr {abs($y1 - $y0)}]
      if {$along <= $leg} {
        set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
      } else {
        set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $leg)}] $y1]
      }
    } else {
      set leg [expr {abs($x1 - $x0)}]
      if {$along <= $leg} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg)}]]
      }
    }
    set label [expr {$index == $segments ? $name : "${name}_$index"}]
    set inst [add_clock_buffer $trunk_master $label $net $loads $point]
    lappend trunk_insts $inst
    lappend trunk_nets $net
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Sink clusters: the SRAM band west of the row ends and the channel logic east of them, each split at
# the middle of the core into reader 1 (north) and reader 0 (south). The clock gates get taps of their
# own, so that their branches start one stage after the hub and not at the leaves of a tap tree.
set core [$block getCoreArea]
set row_end [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set root [[$block findBTerm clk_core] getNet]
set clusters [dict create]
foreach iterm [clock_loads $root] {
  lassign [centre $iterm] x y
  if {[is_clock_gate [$iterm getInst]]} {
    set name gates
  } else {
    set name [expr {$x < $row_end ? "band" : "logic"}]
  }
  append name _[expr {$y < $middle ? "south" : "north"}]
  dict lappend clusters $name $iterm
}

# The hub is the point of least Manhattan reach to the farthest tap, which balances the spokes.
set taps [dict create]
set u_low {}
set u_high {}
set v_low {}
set v_high {}
dict for {name loads} $clusters {
  lassign [centroid $loads] x y
  dict set taps $name [list $x $y]
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set u_low  [expr {$u_low  eq "" ? $u : min($u_low, $u)}]
  set u_high [expr {$u_high eq "" ? $u : max($u_high, $u)}]
  set v_low  [expr {$v_low  eq "" ? $v : min($v_low, $v)}]
  set v_high [expr {$v_high eq "" ? $v : max($v_high, $v)}]
}
set u [expr {($u_low + $u_high) / 2}]
set v [expr {($v_low + $v_high) / 2}]
set hub [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]

# The entry buffer sits in the top row below the pin. The way to the hub runs south along the empty
# east side first, clear of the north SRAM row.
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry [list [expr {min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [dbu 10])}] [expr {[$core yMax] - [dbu 5]}]]
set entry_inst [add_clock_buffer $trunk_master clock_entry $root [clock_loads $root] $entry]
lappend trunk_insts $entry_inst
lappend trunk_nets $root
set hub_net [add_trunk_path clock_hub [[$entry_inst findITerm X] getNet] [clock_loads [[$entry_inst findITerm X] getNet]] \
  $entry $hub vertical]

set tap_nets {}
dict for {name loads} $clusters {
  lappend tap_nets [add_trunk_path clock_tap_$name $hub_net $loads $hub [dict get $taps $name] horizontal]
}
global_connect
detailed_placement

puts "clock trunk: [llength $trunk_insts] clkbuf_16 repeaters"
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  set loads [llength [clock_loads [[$inst findITerm X] getNet]]]
  puts [format "  %-26s at %7.1f %7.1f  %5d loads" [$inst getName] [um $x] [um $y] $loads]
}
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# LEAF TREES
# The taps, every gated branch and the two slower clocks get trees of their own. A gated branch left
# out of the list would get no tree.
set tree_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}]
lappend tree_nets [[[$block findBTerm clk_adc] getNet] getName] [[[$block findBTerm clk_reg] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -apply_ndr none
detailed_placement

# TRUNK NETS
# A trunk net runs from a clock port through buffers, inverters and clock gates up to the last stage
# ahead of the registers. Where the tree builder hangs registers on such a net beside a further stage,
# they move behind a buffer of their own, so that every trunk net can keep to met3 and met4 and every
# leaf net reaches its register pins from the signal layers.
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
proc is_clock_stage {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*|sdlclkp|dlclkp)_\d+$} [$master getName]] \
    && [[$iterm getMTerm] getName] in {A CLK}}]
}
set leaf_count 0
proc separate_leaves {} {
  global block leaf_master leaf_count
  set frontier {}
  foreach port {clk_core clk_adc clk_reg} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set trunk {}
  set separated 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set stages {}
    set sinks {}
    foreach iterm [clock_loads $net] {
      if {[is_clock_stage $iterm]} {
        lappend stages [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $stages] == 0} {
      continue
    }
    lappend trunk $net
    if {[llength $sinks]} {
      add_clock_buffer $leaf_master clock_leaf_$leaf_count $net $sinks [centroid $sinks]
      incr leaf_count
      incr separated
    }
    foreach inst $stages {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  if {$separated} {
    global_connect
    detailed_placement
  }
  puts "trunk nets: [llength $trunk], registers moved behind $separated new leaf buffers"
  return $trunk
}
separate_leaves

# TIMING REPAIR
# Port budgets follow the mean arrival of the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc constraints/durian_ssc.sdc
estimate_parasitics -placement
report_corners tree

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# TRUNK RULE
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the design"
}
foreach net [separate_leaves] {
  $net setNonDefaultRule $trunk_rule
}

# REPORTS
estimate_parasitics -placement
report_corners repaired
set report_dir $build/cts
file mkdir $report_dir
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/hold_$corner.rpt
}
report_clock_latency -scenes [lindex $corners 0] -digits 3
report_design_area

write_db $report_dir/cts.odb
write_def $report_dir/durian_ssc.def
