source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
set stage $::env(CLOCK_STAGE)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/$stage/$stage.odb"}]
read_db $database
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
# The timer takes extracted parasitics only from a SPEF, so the extraction is written and read back.
if {$routed} {
  # The kit's slow-corner rules, as sign-off extracts; the flow's own rules give less capacitance.
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  set spef $build/clock_report_$stage/durian_ssc.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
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

set failed 0
puts "clock report: $stage, ss_100C_1v60, $parasitics, 5% derates"
foreach clock {clk_core clk_adc clk_reg} {
  set late {}
  set early {}
  set macro_late {}
  set held {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    set max [number [get_property $pin arrival_max_rise] $name]
    set min [number [get_property $pin arrival_min_rise] $name]
    # The SRAMs' port-1 clocks are tied high and have no arrival.
    if {abs($max) > 1e10} {
      if {![string match */clk1 $name]} {
        error "$name: no arrival time ($max)"
      }
      lappend held $name
      continue
    }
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
  # Skew is the spread of the late arrivals over the register and SRAM clock pins, every pin timed
  # alike with the late derate. The latest late arrival less the earliest early one is printed beside
  # it: it counts the derates twice on the whole path and is the margin that setup and hold checks
  # take, not a property of the tree. The clock gates' own pins are no sinks: their enable paths are
  # timed by the gating checks.
  set skew $spread
  set late_early [expr {$insertion - [tcl::mathfunc::min {*}$early]}]

  puts [format "%-8s %5d sinks  insertion %6.3f ns  skew %6.3f ns  latest late less earliest early %6.3f ns" \
    $clock [llength $all_late] $insertion $skew $late_early]
  if {[llength $held]} {
    puts "         [llength $held] SRAM port-1 clock pins tied high, not counted"
  }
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
