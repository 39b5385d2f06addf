set top      durian_ssc
set build    $::env(FLOW_BUILD)
set views    $::env(VIEWS_DIR)
set corner   $::env(CHECK_CORNER)
set view     $::env(CHECK_VIEW)
set liberty  [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/${top}_$corner.lib"}]
set work     $::env(VIEWS_WORK)
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Port slacks and latencies of the model may differ from the netlist's by 20 ps. The model's tables are
# interpolated between the library's slew and load points, and that error stays well under this. A model
# error within it is covered by the 50 ps hold uncertainty of every clock, so it cannot hide a miss.
set tolerance 0.020

set_thread_count $::env(THREADS)

# WRAPPER
# The wrapper joins every port of the model straight through, so that drivers, loads and clocks are the
# top's and the model is the only cell. The netlist is timed as its own top under the same constraints,
# which is the same circuit. Inside a wrapper its SPEF would lose the resistors between the port and its
# loads (STA-3192), which made the netlist up to 12 ps optimistic at the outputs.
set in [open $views/$top.v]
set ports {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([\w]+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
  if {[regexp {^\s*sky130_} $line]} {
    break
  }
}
close $in
if {![llength $ports]} {
  error "no ports found in $views/$top.v"
}
file mkdir $work
set wrapper "module ${top}_wrapper (\n  [join [lmap port $ports {lindex $port 2}] ",\n  "]);\n"
foreach port $ports {
  lassign $port direction range name
  append wrapper "  $direction $range $name;\n"
}
append wrapper "  $top u_block (\n    [join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] ",\n    "]);\nendmodule\n"
set out [open $work/wrapper.v w]
puts -nonewline $out $wrapper
close $out

# VIEWS
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
foreach name $sram_names {
  read_lef $kit/sky130_sram_macros/lef/$name.lef
}
read_liberty $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
  read_liberty $build/lib/${name}_TT_1p8V_25C.lib
}
if {$view eq "model"} {
  read_lef $views/$top.lef
  read_liberty $liberty
  read_verilog $work/wrapper.v
  link_design ${top}_wrapper
} elseif {$view eq "netlist"} {
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
} else {
  error "unknown view $view"
}

# CONSTRAINTS
# The integration notes' clocks, budgets, drivers and loads. The resets and test inputs are timed as
# ordinary inputs of every clock, because the model cannot carry the block's bounds that ignore clock
# latency.
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_adc  -period 25.0 [get_ports clk_adc]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set budgets {
  clk_adc  11.0 {adc0_data* adc0_valid adc1_data* adc1_valid} {}
  clk_adc  10.0 {scan_in[8]} {scan_out[8]}
  clk_core 5.6  {pos_ready} {pos_valid pos_data*}
  clk_core 5.0  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  clk_reg  18.0 {reg_req reg_write reg_addr* reg_wdata*} {reg_rdata* reg_ack}
  clk_reg  16.0 {scan_in[9]} {scan_out[9]}
}
foreach {clock budget inputs outputs} $budgets {
  set_input_delay -clock $clock -max $budget [get_ports $inputs]
  set_input_delay -clock $clock -min 0.0 [get_ports $inputs]
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max 5.0 [get_ports $outputs]
    set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
  }
}
set static_inputs [get_ports {rst_core_n rst_adc_n rst_reg_n scan_en test_mode}]
foreach clock {clk_core clk_adc clk_reg} {
  set_input_delay -clock $clock 0.0 $static_inputs -add_delay
}
set_false_path -hold -from $static_inputs

# CLOCK LATENCY
# The netlist gives the latency at the block's registers, and the model its clock tree paths, which the
# report adds in. Both are read before the derates, which the model's clock tree paths do not hold. The
# first line of each clock is its rising edge.
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 4}
set latencies [dict create]
set clock {}
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {$clock ne "" && ![dict exists $latencies $clock] && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $line -> early late]} {
    dict set latencies $clock [list $early $late]
  }
}

# The block's derates apply to both views. The model's check arcs already hold them, and no derate
# reaches a check arc.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT SLACKS
set signal_ports [lsort [lmap port [get_ports *] {
  if {[get_name $port] in {clk_core clk_adc clk_reg}} continue
  get_name $port
}]]
set slacks [dict create]
foreach name $signal_ports {
  set port [get_ports $name]
  dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
}

set table $work/slacks_netlist_$corner.txt
if {$view eq "netlist"} {
  if {[dict size $latencies] != 3} {
    error "clock latency of [dict size $latencies] clocks read, 3 expected:\n$text"
  }
  set out [open $table w]
  dict for {name pair} $slacks {
    puts $out "port $name $pair"
  }
  dict for {name pair} $latencies {
    puts $out "clock $name $pair"
  }
  close $out
  puts "netlist at $corner: [dict size $slacks] port slacks and [dict size $latencies] clock latencies in $table"
  exit
}

# ARCS
# Read from the Liberty text, so that a pin without arcs shows even where the wrapper leaves it untimed.
set in [open $liberty]
set text [read $in]
close $in
set failed 0
set pins [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text]
set starts [lmap {whole name} $pins {lindex $whole 0}]
lappend starts [string length $text]
set index 0
foreach {whole name} $pins {
  set pin [string range $text {*}$name]
  set body [string range $text [lindex $whole 1] [lindex $starts [incr index]]]
  regexp {direction\s*:\s*(\w+)} $body -> direction
  set types [regexp -all -inline {timing_type\s*:\s*(\w+)} $body]
  set types [lmap {whole type} $types {set type}]
  if {[regexp {clock\s*:\s*true} $body]} {
    set needed {min_clock_tree_path max_clock_tree_path}
  } elseif {$direction eq "input"} {
    set needed {setup_rising}
  } else {
    set needed {rising_edge}
  }
  foreach type $needed {
    if {$type ni $types} {
      puts "FAIL: pin $pin has no $type arc"
      set failed 1
    }
  }
  dict set arcs $pin $types
}
set ports_without_pin [lmap port [concat $signal_ports {clk_core clk_adc clk_reg}] {
  if {[dict exists $arcs $port]} continue
  set port
}]
if {[llength $ports_without_pin]} {
  puts "FAIL: ports without a pin in the model: $ports_without_pin"
  set failed 1
}
puts "arcs: [dict size $arcs] pins in the model, each with its setup, clock-to-output or clock tree arcs"

# COMPARISON
# A slack that one view gives and the other does not is a missing or extra arc.
if {![file exists $table]} {
  error "no netlist timing at $corner: $table"
}
set in [open $table]
set reference_slacks [dict create]
set reference_latencies [dict create]
while {[gets $in line] >= 0} {
  switch -- [lindex $line 0] {
    port {dict set reference_slacks [lindex $line 1] [lrange $line 2 3]}
    clock {dict set reference_latencies [lindex $line 1] [lrange $line 2 3]}
    default {error "unread line in $table: $line"}
  }
}
close $in
if {[lsort [dict keys $reference_slacks]] ne $signal_ports} {
  error "the netlist and the model time different ports"
}

proc difference {model netlist} {
  if {$model eq "INF" || $netlist eq "INF"} {
    return [expr {$model eq $netlist ? 0.0 : "INF"}]
  }
  return [expr {$model - $netlist}]
}

set worst [dict create setup 0.0 hold 0.0 latency 0.0]
set compared 0
dict for {name pair} $slacks {
  foreach kind {setup hold} model $pair netlist [dict get $reference_slacks $name] {
    set delta [difference $model $netlist]
    if {$delta eq "INF" || abs($delta) > $tolerance} {
      puts "FAIL: $name $kind slack $model in the model, $netlist in the netlist"
      set failed 1
      continue
    }
    if {abs($delta) > abs([dict get $worst $kind])} {
      dict set worst $kind $delta
    }
    incr compared
  }
}
dict for {clock pair} $reference_latencies {
  if {![dict exists $latencies $clock]} {
    puts "FAIL: no latency for $clock in the model"
    set failed 1
    continue
  }
  foreach edge {early late} model [dict get $latencies $clock] netlist $pair {
    set delta [expr {$model - $netlist}]
    puts [format "clock %-8s %-5s latency %7.4f ns in the model, %7.4f ns in the netlist" $clock $edge $model $netlist]
    if {abs($delta) > $tolerance} {
      puts "FAIL: $clock $edge latency differs by [format %.4f $delta] ns"
      set failed 1
    }
    if {abs($delta) > abs([dict get $worst latency])} {
      dict set worst latency $delta
    }
  }
}
puts [format "liberty %s: %d port slacks compared, largest differences setup %+.4f ns, hold %+.4f ns, latency %+.4f ns, tolerance %.3f ns" \
  $corner $compared {*}[dict values $worst] $tolerance]
if {$failed} {
  puts "LIBERTY FAIL $corner"
  exit 1
}
puts "LIBERTY PASS $corner"
