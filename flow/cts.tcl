source [file join [file dirname [info script]] corners.tcl]
set source_stage $::env(CTS_FROM)
read_design $build/$source_stage/$source_stage.odb

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRE ESTIMATES
# The tree is balanced on estimates. From the layers' per-length values alone, the branches came out
# up to 0.23 ns faster once routed and extracted, unevenly, and the skew rose from 0.49 to 0.58 ns.
source $::env(ROUTER_HOOKS)
estimate_by_extraction_rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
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
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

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

# SINK REGIONS
# The registers of clk_core fall into eight regions, each with one tap: the SRAM band west of the
# history SRAMs, split at the middle of the core into reader 1 (north) and reader 0 (south), and the
# channel logic east of it, cut into six regions of equal register count.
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

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_end [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history_ram* [$inst getName]]} {
    set band_end [expr {min($band_end, [[$inst getBBox] xMin])}]
  }
}
set root [[$block findBTerm clk_core] getNet]

set gates {}
set band_items {}
set logic_items {}
foreach iterm [clock_loads $root] {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
    set loads [clock_loads [[[$iterm getInst] findITerm GCLK] getNet]]
  } else {
    set loads [list $iterm]
  }
  foreach load $loads {
    lassign [centre $load] x y
    if {$x < $band_end} {
      lappend band_items [list $x $y $load]
    } else {
      lappend logic_items [list $x $y $load]
    }
  }
}
set region_of [dict create]
foreach item $band_items {
  dict set region_of [lindex $item 2] band_[expr {[lindex $item 1] < $middle ? "south" : "north"}]
}
set index 0
foreach group [split_by_location $logic_items 6] {
  foreach item $group {
    dict set region_of [lindex $item 2] logic_$index
  }
  incr index
}

# LOAD GROUPS
# The sign-off limit on clock-pin slew is 150 ps at the typical corner. A register's clock pin loads up
# to 2.4 fF, and a net's wire about 0.2 fF for each micron of its bounding box (half perimeter) by the
# placement estimate. Each driver of registers gets a load at which its typical slew is about 110 ps,
# and a group is split in two until its estimate fits. The estimate decides rather than a width limit,
# because such a limit put single far registers on drivers of their own and slowed them.
set load_limit [dict create \
  sky130_fd_sc_hd__clkbuf_16 90.0 sky130_fd_sc_hd__clkbuf_8 56.0 sky130_fd_sc_hd__clkbuf_4 32.0 \
  sky130_fd_sc_hd__sdlclkp_4 31.0 sky130_fd_sc_hd__sdlclkp_2 18.0 sky130_fd_sc_hd__sdlclkp_1 9.5]

proc load_estimate {items {pin_load 2.4}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$pin_load * [llength $items] + 0.2 * $span}]
}

proc load_groups {items limit {pin_load 2.4}} {
  if {[llength $items] == 1 || [load_estimate $items $pin_load] <= $limit} {
    return [list $items]
  }
  set groups {}
  foreach part [split_by_location $items 2] {
    lappend groups {*}[load_groups $part $limit $pin_load]
  }
  return $groups
}

# CLOCK GATE COPIES
# A unit's gate is copied until every copy clocks the registers of one load group in one region, and
# each copy drives its registers directly. Its output is then a leaf net, which the trunk rule leaves to
# the signal layers, where a leaf buffer a few microns from the gate made a short trunk net that the
# router joined on met1 and met2. Each copy shares the enable and scan enable of its unit's gate and
# sits at the centre of its registers.
set gate_limit [dict get $load_limit sky130_fd_sc_hd__sdlclkp_4]
set gate_copies 0
foreach gate $gates {
  set groups [dict create]
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    lassign [centre $iterm] x y
    dict lappend groups [dict get $region_of $iterm] [list $x $y $iterm]
  }
  set first 1
  dict for {region items} $groups {
    foreach group [load_groups $items $gate_limit] {
      set loads [lmap item $group {lindex $item 2}]
      if {$first} {
        set inst $gate
        set first 0
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$gate_copies]
        foreach pin {GATE SCE CLK} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block [$gate getName]_copy_${gate_copies}_clock]
        $output setSigType CLOCK
        [$inst findITerm GCLK] connect $output
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
        incr gate_copies
      }
      dict set region_of [$inst findITerm CLK] $region
      lassign [centroid $loads] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates] in the netlist, $gate_copies copies"

# CLOCK TREE
# clk_core gets a tree of fixed depth built here. The tree builder balanced the gated branches only
# coarsely and needed seven or more clkbuf_16 stages from the corner entry (3.5 to 4.0 ns). This tree
# has four inverter stages ahead of the leaves: the entry, a hub at the centre of the channel logic,
# one tap for each region and mid inverters below the taps. The band taps hang on a band hub, a
# buffer, which keeps their polarity. Each mid inverter drives either leaf buffers or gates, and each
# gate drives its registers. Inverters switch faster than buffers of the same drive and
# see both edges in turn, so the slow rising edge of the buffers at the slow corner is not compounded.
# At the slow corner a stage takes about 0.45 ns to drive 1 mm of trunk and 0.6 ns to drive 1.5 mm, so
# a trunk path gets repeaters only beyond 2.25 mm.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set band_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set mid_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set trunk_step [dbu 1500]
set trunk_insts {}
set trunk_nets {}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc add_clock_buffer {master name input loads location} {
  global block
  # A net never takes its driver's name, because a netlist reader refuses a cell and a wire of one name.
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [output_of $inst] connect $output
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters along an L-shaped path, the first leg in the given direction. Returns the net at the end.
proc add_trunk_path {master name input loads from to first_leg} {
  global trunk_step trunk_insts trunk_nets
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
    set inst [add_clock_buffer $master $label $net $loads $point]
    lappend trunk_insts $inst
    lappend trunk_nets $net
    set net [[output_of $inst] getNet]
  }
  return $net
}

proc middle_of {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# LEAVES AND MID INVERTERS
# Every register that no gate copy drives hangs on a clkbuf_16 leaf of one load group, and at most 16.
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_loads 16
set leaf_count 0

proc leaf_groups {items} {
  global leaf_loads load_limit leaf_master
  set groups {}
  foreach part [split_by_location $items [expr {int(ceil([llength $items] / double($leaf_loads)))}]] {
    lappend groups {*}[load_groups $part [dict get $load_limit [$leaf_master getName]]]
  }
  return $groups
}

proc add_leaves {input items} {
  global leaf_master leaf_count
  set inputs {}
  foreach group [leaf_groups $items] {
    set loads [lmap item $group {lindex $item 2}]
    set inst [add_clock_buffer $leaf_master clock_leaf_$leaf_count $input $loads [centroid $loads]]
    lassign [centre [$inst findITerm A]] x y
    lappend inputs [list $x $y [$inst findITerm A]]
    incr leaf_count
  }
  return $inputs
}

set drivers [dict create]
foreach iterm [clock_loads $root] {
  set region [dict get $region_of $iterm]
  lassign [centre $iterm] x y
  if {[is_clock_gate [$iterm getInst]]} {
    dict lappend drivers $region,gate [list $x $y $iterm]
  } else {
    dict lappend free $region [list $x $y $iterm]
  }
}
dict for {region items} $free {
  dict lappend drivers $region,buffer {*}[add_leaves $root $items]
}

# A mid inverter drives either gates or leaf buffers, never both, because the router takes a net that
# reaches a gate as a leaf and would route it on the signal layers. It takes at most 16 loads, and its
# load group is held to 90 fF with 7.4 fF for a leaf's input and 4.3 fF for a gate's.
set mid_loads 16
set mid_limit 90.0
set mid_count 0
set clusters [dict create]
dict for {key items} $drivers {
  lassign [split $key ,] region kind
  set pin_load [expr {$kind eq "gate" ? 4.3 : 7.4}]
  set groups {}
  foreach part [split_by_location $items [expr {int(ceil([llength $items] / double($mid_loads)))}]] {
    lappend groups {*}[load_groups $part $mid_limit $pin_load]
  }
  foreach group $groups {
    set loads [lmap item $group {lindex $item 2}]
    set inst [add_clock_buffer $mid_master clock_mid_$mid_count $root $loads [centroid $loads]]
    dict lappend clusters $region [$inst findITerm A]
    incr mid_count
  }
}
global_connect
detailed_placement
puts "clock leaves: $leaf_count leaf buffers and $gate_copies gate copies under $mid_count mid inverters"

# TRUNK AND TAPS
set taps [dict create]
dict for {name loads} $clusters {
  dict set taps $name [centroid $loads]
}
set logic_taps [lsearch -all -inline [dict keys $taps] logic_*]
set band_taps [lsearch -all -inline [dict keys $taps] band_*]
set hub [middle_of [lmap name $logic_taps {dict get $taps $name}]]
set band_hub [middle_of [lmap name $band_taps {dict get $taps $name}]]

# The entry inverter sits 30 um below the pin. The router left a shorter way from the pin on met2, which
# the trunk rule does not allow. The way to the hub runs south along the empty east side first, clear
# of the north SRAM row.
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry [list [expr {min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [dbu 10])}] [expr {[$core yMax] - [dbu 30]}]]
set entry_inst [add_clock_buffer $trunk_master clock_entry $root [clock_loads $root] $entry]
lappend trunk_insts $entry_inst
lappend trunk_nets $root
set entry_net [[output_of $entry_inst] getNet]
set hub_net [add_trunk_path $trunk_master clock_hub $entry_net [clock_loads $entry_net] $entry $hub vertical]

foreach name $logic_taps {
  add_trunk_path $tap_master clock_tap_$name $hub_net [dict get $clusters $name] $hub [dict get $taps $name] vertical
}
set band_net [add_trunk_path $band_master clock_band_hub $hub_net {} $hub $band_hub horizontal]
foreach name $band_taps {
  add_trunk_path $tap_master clock_tap_$name $band_net [dict get $clusters $name] $band_hub [dict get $taps $name] vertical
}
global_connect
detailed_placement

puts "clock trunk: [llength $trunk_insts] stages"
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  set loads [llength [clock_loads [[output_of $inst] getNet]]]
  puts [format "  %-28s %-26s at %7.1f %7.1f  %5d loads" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $loads]
}
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Every register and gate must see an even number of inverters from the port.
set frontier [list [list $root 0]]
set inverted 0
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net parity
  set frontier [lrange $frontier 1 end]
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {[string match *__clkinv_* [[$load getMaster] getName]]} {
      lappend frontier [list [[output_of $load] getNet] [expr {1 - $parity}]]
    } elseif {[string match *__clkbuf_* [[$load getMaster] getName]]} {
      lappend frontier [list [[output_of $load] getNet] $parity]
    } elseif {$parity} {
      incr inverted
    }
  }
}
if {$inverted} {
  error "$inverted clock sinks see an inverted clk_core"
}

# OTHER CLOCKS
clock_tree_synthesis -clk_nets [list [[[$block findBTerm clk_adc] getNet] getName] [[[$block findBTerm clk_reg] getNet] getName]] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -apply_ndr none
detailed_placement

# TRUNK NETS
# A trunk net runs from a clock port through buffers, inverters and clock gates up to the last buffer
# ahead of the registers and clock gates. Where the tree builder hangs registers or gates on a net
# beside a further buffer, they move behind a buffer of their own, so that every trunk net can keep to
# met3 and met4 and every leaf net reaches its pins from the signal layers.
proc is_tree_stage {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*)_\d+$} [$master getName]] \
    && [[$iterm getMTerm] getName] eq "A"}]
}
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
      if {[is_tree_stage $iterm] || [is_clock_gate [$iterm getInst]]} {
        lappend stages [$iterm getInst]
      }
      if {![is_tree_stage $iterm]} {
        lappend sinks $iterm
      }
    }
    foreach inst $stages {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
    if {[llength $sinks] == [llength [clock_loads $net]]} {
      continue
    }
    lappend trunk $net
    if {[llength $sinks]} {
      add_clock_buffer $leaf_master clock_leaf_$leaf_count $net $sinks [centroid $sinks]
      incr leaf_count
      incr separated
    }
  }
  if {$separated} {
    global_connect
    detailed_placement
  }
  puts "trunk nets: [llength $trunk], registers and gates moved behind $separated new leaf buffers"
  return $trunk
}
separate_leaves

# BALANCE
# A delay cell abutted to its stage made a trunk net of a few microns that the router joined on met1 and
# met2. A stage that is early by over 0.3 ns now gets a clkbuf_16 ahead of it, or ahead of the delay
# buffers that it has, 40 um away on the way to their driver, so that the wire between them is routed
# like the rest of the trunk and adds to the delay. A driver closer than 80 um gets the buffer half way,
# and at least 20 um from the stage. Placed half way to the tap, the buffers of a region gathered round
# their tap, and the router joined the close inputs on its net on met1 and met2. The taps are delayed
# first and then the mid inverters, up to four buffers deep. The added buffers and the mid inverters are
# then sized, and the steps are repeated once, because a smaller stage loads its driver less and speeds
# its neighbours. The drivers of registers are sized last. The target of every step is the latest
# arrival of the tree before balancing. A stage counts by the latest arrival at its registers, and it
# takes the next smaller size while that stays at or below the latest arrival of the whole tree. A mid
# inverter that drives gates keeps its size, because the gates' clock pins are held to the clock-pin
# slew limit. Other mid inverters and the added buffers keep their output slew within 0.5 ns at the slow
# corner, and a driver of registers keeps its load group within the new size's limit.
set ::clock_tree_built 1
read_sdc constraints/durian_ssc.sdc

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc sta_pin {iterm} {
  return [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc timer_pins {names what} {
  set pins [get_pins $names]
  if {[llength $pins] != [llength $names]} {
    error "$what: [llength $pins] of [llength $names] register clock pins found by the timer"
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Buffers go no smaller than clkbuf_4. The router reached the small pins of clkbuf_1 and clkbuf_2 delay
# buffers by met1 and met2 runs beyond the pin access more often than those of larger cells.
set smaller [dict create \
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 \
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1 \
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1]
# With CLOCK_INVERTER_FLOOR set, no inverter goes below clkinv_4. The input of a clkinv_2 lies between
# two met3 tracks in one row orientation, and its output next to the input's track in the other, and the
# router reached them by met1 runs beyond the pin access, as with the small buffers.
if {[info exists ::env(CLOCK_INVERTER_FLOOR)]} {
  dict unset smaller sky130_fd_sc_hd__clkinv_4
  dict unset smaller sky130_fd_sc_hd__clkinv_2
}
set stage_slew 0.5
set resized 0

proc fits {inst} {
  global load_limit stage_slew
  set name [[$inst getMaster] getName]
  set loads [clock_loads [[output_of $inst] getNet]]
  set stages [lmap iterm $loads {expr {[is_tree_stage $iterm] || [is_clock_gate [$iterm getInst]]}}]
  if {1 ni $stages} {
    set items [lmap iterm $loads {centre $iterm}]
    return [expr {[dict exists $load_limit $name] && [load_estimate $items] <= [dict get $load_limit $name]}]
  }
  if {[is_clock_gate [[lindex $loads 0] getInst]]} {
    return 0
  }
  set output [sta_name [$inst getName]]/[[[output_of $inst] getMTerm] getName]
  return [expr {[get_property [get_pins $output] slew_max] <= $stage_slew}]
}

proc resize {inst master} {
  global db
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch $held
}

set delay_count 0
set delay_reach 0.3
set delay_distance [dbu 40]
set delay_stage [dict create]

# The first delay buffer ahead of a stage, or the stage itself.
proc chain_head {inst} {
  while {1} {
    set driver [[driver_of [[input_of $inst] getNet]] getInst]
    if {![string match clock_delay_* [$driver getName]]} {
      return $inst
    }
    set inst $driver
  }
}

proc add_delays {label stages target} {
  global block delay_count delay_reach delay_distance delay_stage
  estimate_parasitics -placement
  set arrivals [dict map {name pins} $stages {latest $pins}]
  set added 0
  dict for {name arrival} $arrivals {
    if {$target - $arrival <= $delay_reach} {
      continue
    }
    set head [chain_head [$block findInst $name]]
    set input [input_of $head]
    lassign [centre $input] x y
    lassign [centre [driver_of [$input getNet]]] from_x from_y
    set length [expr {hypot($from_x - $x, $from_y - $y)}]
    set along [expr {$length >= 2 * $delay_distance ? $delay_distance : max($length / 2, $delay_distance / 2)}]
    set direction [expr {$length > 0 ? atan2($from_y - $y, $from_x - $x) : 0.0}]
    set location [list [um [expr {round($x + $along * cos($direction))}]] [um [expr {round($y + $along * sin($direction))}]]]
    set dont_touch [list [get_nets [sta_name [[$input getNet] getName]]] [get_cells [sta_name [$head getName]]]]
    unset_dont_touch $dont_touch
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [sta_pin $input]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count -location $location
    set_dont_touch $dont_touch
    set delay [[driver_of [$input getNet]] getInst]
    $delay setPlacementStatus PLACED
    dict set delay_stage [$delay getName] $name
    incr added
    incr delay_count
  }
  detailed_placement
  puts [format "delay %s: %d stages, target %.3f ns, %.3f to %.3f ns, %d buffers added" $label [dict size $stages] \
    $target [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $added]
  return $added
}

proc balance {label stages target} {
  global block smaller resized
  set held {}
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict map {name pins} $stages {latest $pins}]
    set tried [dict create]
    dict for {name arrival} $arrivals {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {$name in $held || $arrival >= $target || ![dict exists $smaller $master]} {
        continue
      }
      resize $inst [dict get $smaller $master]
      dict set tried $name $master
    }
    estimate_parasitics -placement
    set kept 0
    dict for {name master} $tried {
      set inst [$block findInst $name]
      if {[latest [dict get $stages $name]] > $target || ![fits $inst]} {
        resize $inst $master
        lappend held $name
      } else {
        incr kept
      }
    }
    incr resized $kept
    puts [format "balance %s round %d: %d stages, target %.3f ns, %.3f to %.3f ns, %d of %d smaller" \
      $label $round [dict size $stages] $target [tcl::mathfunc::min {*}[dict values $arrivals]] \
      [tcl::mathfunc::max {*}[dict values $arrivals]] $kept [dict size $tried]]
    if {$kept == 0} {
      break
    }
  }
}

# Drivers of registers with the registers that each drives, and the mid inverters and taps above them
# with the registers below.
set leaves [dict create]
set frontier [list $root]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set registers {}
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {[is_tree_stage $iterm] || [is_clock_gate $load]} {
      lappend frontier [[output_of $load] getNet]
    } else {
      lappend registers [sta_pin $iterm]
    }
  }
  if {[llength $registers]} {
    set driver [[driver_of $net] getInst]
    dict set leaves [$driver getName] [timer_pins $registers [$driver getName]]
  }
}
set mids [dict create]
dict for {name pins} $leaves {
  set stage [[driver_of [[input_of [$block findInst $name]] getNet]] getInst]
  dict lappend mids [$stage getName] {*}$pins
}
set taps [dict create]
dict for {name pins} $mids {
  set stage [[driver_of [[input_of [$block findInst $name]] getNet]] getInst]
  dict lappend taps [$stage getName] {*}$pins
}
estimate_parasitics -placement
# Delays and smaller sizes aim a little below the latest arrival. Routed, the branches balanced up to it
# came out up to 0.2 ns later than their estimates and set the insertion delay, so the aim leaves them
# that room, and the branches that nothing delays set it again.
set target [expr {[tcl::mathfunc::max {*}[dict values [dict map {name pins} $leaves {latest $pins}]]] - 0.12}]
foreach round {1 2} {
  add_delays tap $taps $target
  for {set chain 1} {$chain <= 4 && [add_delays mid $mids $target]} {incr chain} {}
  set delays [dict map {name stage} $delay_stage {dict get [dict merge $taps $mids] $stage}]
  balance delay $delays $target
  balance mid $mids $target
}
balance leaf $leaves $target
detailed_placement
puts "clock delay buffers: $delay_count, clock stages resized: $resized"

# TIMING REPAIR
# Port budgets follow the mean arrival of the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc constraints/durian_ssc.sdc
estimate_parasitics -placement
report_corners tree

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement

# MIRRORING
# A delay buffer whose load lies on the side of its input stacked its output net on the input's met3
# track and ran it over the input's via stack, and the input then reached met3 by a met2 jog, which the
# trunk rule does not allow. Every buffer and inverter of the tree is mirrored where its output pin
# faces away from the middle of its loads.
set mirrored 0
foreach inst [$block getInsts] {
  if {![regexp {__(clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : [lindex [[$iterm getInst] getLocation] 0]}}]
  if {[llength $loads] == 0} {
    continue
  }
  set load_x [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]
  set input_x [expr {([[$input getBBox] xMin] + [[$input getBBox] xMax]) / 2}]
  set output_x [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
  if {($output_x - $input_x) * ($load_x - $input_x) < 0} {
    set flip [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setOrient $flip
    incr mirrored
  }
}
detailed_placement
puts "clock stages mirrored toward their loads: $mirrored"
check_placement

# STAGE SITES
# An inverter input strip or an output that no met3 track crosses with room for the landing pad was
# reached by a met2 jog from the next track, which the trunk rule does not allow. Under a strap, a pin
# whose only met3 track runs next to a rail left its stack 0.54 um from the supply via pad there. Every stage with a
# trunk pin is moved to the nearest site and orientation where each trunk pin has a clean stack point
# (flow/tree_sites.tcl), and then fixed, so that the legalizer places the other cells around it and the
# route stage keeps it. The stack point of a narrow input is the one that the route stage opens its met2
# window at. The search reaches six sites along and two rows across, and further for the few stages that
# the tap cells of the next row hold back.
source [file join [file dirname [info script]] tree_sites.tcl]
supply_bins
index_rows
index_cells
set trunk_of [dict create]
foreach net [tree_trunk_nets] {
  dict set trunk_of $net 1
}
set stages [dict create]
foreach net [dict keys $trunk_of] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set stages [$iterm getInst] 1
    }
  }
}
if {[dict size $stages] == 0} {
  error "no tree stages found on the trunk nets"
}
set unclean [count_unclean [dict keys $stages] before]
set positions [dict map {inst value} $stages {list {*}[$inst getLocation] [$inst getOrient]}]
foreach {round site_shift site_rows} {1 6 2 2 12 3 3 24 3} {
  set placed 0
  set tried 0
  foreach inst [lsort -unique [lmap iterm $unclean {$iterm getInst}]] {
    $inst setPlacementStatus PLACED
    incr placed [place_stage $inst $stages]
    incr tried
  }
  foreach inst [dict keys $stages] {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  index_cells
  set unclean [count_unclean [dict keys $stages] "round $round, $placed of $tried stages placed"]
  if {[llength $unclean] == 0} {
    break
  }
}
check_placement
set moved 0
set rows_changed 0
set distance 0
dict for {inst position} $positions {
  lassign $position x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    incr rows_changed [expr {$new_y != $y}]
    set distance [expr {max($distance, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
puts [format "tree sites: %d of %d stages moved or turned, %d to another row, at most %.2f um, all fixed" \
  $moved [dict size $stages] $rows_changed [um $distance]]
if {[llength $unclean]} {
  error "[llength $unclean] trunk pins of the tree stages without a clean stack point"
}

# TRUNK RULE
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the design"
}
# Nets that repair and balancing added are signal nets until they are marked, and the router keeps
# only clock nets to the clock layers.
foreach net [separate_leaves] {
  $net setSigType CLOCK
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
