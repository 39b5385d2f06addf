# TAP DELAYS ON GLOBAL ROUTES
# The tree is balanced on placement estimates. Routed and extracted, a tap's registers have come out
# up to 0.3 ns earlier than the rest of the tree, while the clock-pin spread read from the global routes
# stayed within 0.06 ns of the routed one either way. Here, before the trunk is routed, each tap whose
# earliest register lies more than the target before the latest register of the tree gets a clkbuf_16
# ahead of it, 40 um away on the way to its driver, as the tree stage delays taps that are early on the
# estimate. It adds about 0.17 ns, so a tap whose own latest register would then pass the latest of the
# tree is left alone. The new net takes the trunk rule and layers.
proc tap_above {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[string match clock_tap_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst $driver
  }
  return NULL
}

# Earliest and latest late arrival at the clk_core register and SRAM clock pins, overall and by tap.
proc tap_arrivals {} {
  set block [ord::get_db_block]
  set taps [dict create]
  set all {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e10} {
      continue
    }
    lappend all $arrival
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $pin]: no single driver of its clock net"
    }
    set tap [tap_above [$block findInst [get_full_name [get_cells -of_objects $driver]]]]
    if {$tap eq "NULL"} {
      continue
    }
    set name [$tap getName]
    if {[dict exists $taps $name]} {
      lassign [dict get $taps $name] earliest latest
      dict set taps $name [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    } else {
      dict set taps $name [list $arrival $arrival]
    }
  }
  if {[llength $all] == 0} {
    error "clk_core reaches no register"
  }
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $taps]
}

proc delay_tap {tap} {
  global trunk_rule trunk_nets rule_clock_layers
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set net [$input getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set pin [$input getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set from [$driver getBBox]
  set direction [expr {atan2(([$from yMin] + [$from yMax]) / 2 - $y, ([$from xMin] + [$from xMax]) / 2 - $x)}]
  set distance [ord::microns_to_dbu 40]
  set location [list [ord::dbu_to_microns [expr {round($x + $distance * cos($direction))}]] \
    [ord::dbu_to_microns [expr {round($y + $distance * sin($direction))}]]]
  set name [$tap getName]
  $net setDoNotTouch 0
  $tap setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name/A] \
    -buffer_name ${name}_delay -net_name ${name}_delay -location $location]
  set buffer [$block findInst [get_full_name $buffer]]
  set branch [[$buffer findITerm X] getNet]
  foreach item [list $net $branch] {
    $item setNonDefaultRule $trunk_rule
    $item setSigType CLOCK
    $item setDoNotTouch 1
  }
  $tap setDoNotTouch 1
  $buffer setDoNotTouch 1
  lappend trunk_nets $branch
  keep_nets_on_layers [list $branch] [lindex $rule_clock_layers 0] [lindex $rule_clock_layers end]
  puts "tap delay: $name behind [$buffer getName] at $location"
  return $buffer
}

proc delay_early_taps {target} {
  lassign [tap_arrivals] earliest latest taps
  puts [format "clock spread on global routes: %.3f ns (%.3f to %.3f ns), target %.3f ns" \
    [expr {$latest - $earliest}] $earliest $latest $target]
  if {$latest - $earliest <= $target} {
    return 0
  }
  set buffers {}
  dict for {name value} $taps {
    lassign $value first last
    if {$first < $latest - $target && $last + 0.2 <= $latest} {
      lappend buffers [delay_tap [[ord::get_db_block] findInst $name]]
    }
  }
  if {[llength $buffers] == 0} {
    puts "tap delays: no tap can take a delay"
    return 0
  }
  global_route -start_incremental
  detailed_placement
  foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [tap_arrivals] earliest latest taps
  puts [format "clock spread on global routes after %d tap delays: %.3f ns (%.3f to %.3f ns)" [llength $buffers] \
    [expr {$latest - $earliest}] $earliest $latest]
  return [llength $buffers]
}
