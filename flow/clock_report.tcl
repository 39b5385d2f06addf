source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
set stage $::env(CLOCK_STAGE)
read_db $build/$stage/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/durian_ssc.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Only the slow corner is loaded. Routed stages are extracted, earlier ones estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# LIMITS
# The specification's limits for the core clock. The other clocks are reported without a limit.
set insertion_limit(clk_core) 3.5
set skew_limit(clk_core) 0.6

proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what: no arrival time ($value)"
  }
  return $value
}

# Skew of the pair that report_clock_skew names, without the clock uncertainty that it adds in.
proc tree_skew {clock check} {
  with_output_to_variable text [list report_clock_skew -$check -clock $clock -digits 4]
  set total ""
  set uncertainty ""
  foreach line [split $text \n] {
    if {[regexp "^\\s*(\\S+)\\s+$check skew\\s*$" $line -> value]} {
      set total $value
    } elseif {[regexp {^\s*(\S+)\s+clock uncertainty\s*$} $line -> value]} {
      set uncertainty $value
    }
  }
  if {$total eq "" || $uncertainty eq ""} {
    error "$clock: no $check skew in the report:\n$text"
  }
  return [expr {abs($total - $uncertainty)}]
}

set failed 0
puts "clock report: $stage, ss_100C_1v60, $parasitics, 5% derates"
foreach clock {clk_core clk_adc clk_reg} {
  set late {}
  set early {}
  set macro_late {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set max [number [get_property $pin arrival_max_rise] $name]
    set min [number [get_property $pin arrival_min_rise] $name]
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      lappend macro_late $max
    } else {
      lappend late $max
    }
    lappend early $min
  }
  if {[llength $late] == 0} {
    error "$clock reaches no register"
  }
  set all_late [concat $late $macro_late]
  set insertion [tcl::mathfunc::max {*}$all_late]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
  set register_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {max([tree_skew $clock setup], [tree_skew $clock hold])}]

  puts [format "%-8s %5d sinks  insertion %6.3f ns  skew %6.3f ns  late arrivals spread %6.3f ns, earliest early %6.3f ns" \
    $clock [llength $all_late] $insertion $skew $spread [tcl::mathfunc::min {*}$early]]
  if {[llength $macro_late]} {
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_late] / [llength $macro_late]}]
    puts [format "         SRAM clock pins %6.3f ns on average, registers %6.3f ns" $macro_mean $register_mean]
  }
  if {[info exists insertion_limit($clock)]} {
    set verdict [expr {$insertion <= $insertion_limit($clock) ? "PASS" : "FAIL"}]
    puts [format "%s %s insertion %.3f ns, limit %.1f ns" $verdict $clock $insertion $insertion_limit($clock)]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    set verdict [expr {$skew <= $skew_limit($clock) ? "PASS" : "FAIL"}]
    puts [format "%s %s skew %.3f ns, limit %.1f ns" $verdict $clock $skew $skew_limit($clock)]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
}

if {$failed} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
