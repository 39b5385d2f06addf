source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
read_stage place

set db [ord::get_db]
set block [ord::get_db_block]

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters \
  -left $rule_padding_sites -right $rule_padding_sites
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# GEOMETRY AND GROUPING
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {x y object} items into count groups of equal size (within one) by cutting the longer
# side of their bounding box at the matching rank.
proc split_by_location {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $low_count / $count)}]
  concat [split_by_location [lrange $sorted 0 $cut-1] $low_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

# Orders items by walking from (x, y) to the nearest item not yet taken.
proc nearest_walk {items x y} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item_x $xs item_y $ys {
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign $item x y
    set items [lreplace $items $best $best]
    set xs [lreplace $xs $best $best]
    set ys [lreplace $ys $best $best]
  }
  return $order
}

# CLOCK DOMAINS
# Each scan flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

set flops [dict create clk_core {} clk_adc {} clk_reg {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df\w+$} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock [list {*}[center $inst] $inst]
}
dict for {clock items} $flops {
  puts "stitch: [llength $items] scan flops on $clock"
}

# CHAINS
# Chains 0 to 7 split clk_core by location into groups of equal size, matched to the scan ports
# from west to east. Chain 8 takes clk_adc and chain 9 clk_reg.
set core_groups [split_by_location [dict get $flops clk_core] 8]
set core_groups [lsort -command {apply {{a b} {
  set xa [tcl::mathop::+ {*}[lmap item $a {lindex $item 0}]]
  set xb [tcl::mathop::+ {*}[lmap item $b {lindex $item 0}]]
  expr {$xa / double([llength $a]) < $xb / double([llength $b]) ? -1 : 1}
}}} $core_groups]
set core_ports [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6 7} {
  list $chain [lindex [center [$block findBTerm scan_in\[$chain\]]] 0]
}]]
set chain_groups [dict create]
foreach port $core_ports group $core_groups {
  dict set chain_groups [lindex $port 0] [list clk_core $group]
}
dict set chain_groups 8 [list clk_adc [dict get $flops clk_adc]]
dict set chain_groups 9 [list clk_reg [dict get $flops clk_reg]]

# A chain that starts or ends on a synchronizer's first stage adds a second foreign input or
# load to it, so such a flop is moved inward past its neighbours.
proc away_from_ends {order} {
  foreach end {first last} {
    if {$end eq "last"} {
      set order [lreverse $order]
    }
    set position 0
    while {$position < [llength $order]
           && [string match *sync*first_stage* [[lindex $order $position 2] getName]]} {
      incr position
    }
    if {$position >= [llength $order]} {
      error "a chain holds synchronizer first stages only"
    }
    set order [linsert [lreplace $order $position $position] 0 [lindex $order $position]]
    if {$end eq "last"} {
      set order [lreverse $order]
    }
  }
  return $order
}

set report {}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chain_groups] {
  lassign $entry clock items
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set order [away_from_ends [nearest_walk $items {*}[center $scan_in]]]

  # Each scan input drives its chain through a buffer beside the port, so that no long route is
  # driven by the port alone.
  set port_net [$scan_in getNet]
  set in_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm X] connect $previous
  lassign [center $scan_in] port_x port_y
  $in_buffer setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 5.0]}]
  $in_buffer setPlacementStatus PLACED
  set wire 0
  set last_point [center $scan_in]
  foreach item $order {
    lassign $item x y inst
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set wire [expr {$wire + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
    set last_point [list $x $y]
  }

  # The RTL ties scan_out low through a buffer. The buffer is kept as the port's driver and its
  # input moves from the tie to the last flop.
  set out_driver NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver $iterm
    }
  }
  if {$out_driver eq "NULL" || ![regexp {__buf_} [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set out_buffer_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_buffer_input getNet]
  $out_buffer_input disconnect
  $out_buffer_input connect $previous
  set tie_loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} {
        set used 1
      }
    }
    odb::dbNet_destroy $tie_net
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }

  lappend report [list $chain $clock [llength $order] [expr {$wire / 1000.0}] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}

# SCAN ENABLE TREE
# Timing-driven placement leaves scan_en on a tree of buffers and inverter pairs some 15 levels
# deep. It is taken out and rebuilt by location, with leaf buffers of up to 24 loads and upper
# levels of up to 10.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
set old_buffers {}
set frontier [list $scan_enable 0]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net inversions]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE"} {
      if {$inversions % 2} {
        error "[$inst getName]/SCE sees scan_en inverted"
      }
      lappend enable_loads $iterm
    } elseif {[regexp {__(?:clk)?(bufinv|bufbuf|buf|inv)_} $master -> kind]} {
      lappend old_buffers $inst
      set inverting [expr {$kind in {inv bufinv}}]
      set output [expr {$inverting ? "Y" : "X"}]
      lappend frontier [[$inst findITerm $output] getNet] [expr {$inversions + $inverting}]
    } else {
      error "scan_en reaches [$inst getName]/$pin ($master)"
    }
  }
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
foreach iterm $enable_loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
puts "stitch: scan_en has [llength $enable_loads] loads, [llength $old_buffers] old buffers removed"

set sinks [lmap iterm $enable_loads {list {*}[center [$iterm getInst]] $iterm}]
set level 0
set fanout 24
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
while {1} {
  set groups [split_by_location $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]]
  set drivers {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "stitch: scan_en level $level, [llength $groups] buffers ([$buffer_master getName])"
  set sinks $drivers
  incr level
  if {[llength $sinks] == 1} {
    break
  }
  set fanout 10
  set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
}
[lindex $sinks 0 2] connect $scan_enable
global_connect

# REPAIR AND LEGALIZATION
# The scan ports reach their chain ends across the core, so those wires and the new tree are
# repaired before the cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# OUTPUTS
file mkdir $build/stitch
write_db $build/stitch/stitch.odb
write_def $build/stitch/durian_ssc.def
write_verilog $build/stitch/durian_ssc.v

set file [open $build/stitch/chains.rpt w]
puts $file [format "%-5s  %-8s  %6s  %10s  %s" chain clock length wire_um "first and last flop"]
foreach line $report {
  lassign $line chain clock length wire first last
  puts $file [format "%-5d  %-8s  %6d  %10.1f  %s %s" $chain $clock $length $wire $first $last]
}
close $file
puts [exec cat $build/stitch/chains.rpt]
report_design_area
