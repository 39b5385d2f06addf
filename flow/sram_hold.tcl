set kit        $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib   $kit/sky130_fd_sc_hd
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner     ff_n40C_1v95
set sram_views $::env(HOLD_SRAM_VIEWS)
set report_dir $::env(HOLD_REPORTS)

# Extra SRAM derates, early factors on the macros' own delays and hold requirements. HOLD_FORCE_DERATE
# derates every cell's early delay, which shows the check failing.
set derates {0.90 0.80 0.70}
if {[info exists ::env(HOLD_DERATES)]} {
  set derates $::env(HOLD_DERATES)
}
set force_derate [expr {[info exists ::env(HOLD_FORCE_DERATE)] ? $::env(HOLD_FORCE_DERATE) : ""}]

set_thread_count $::env(THREADS)
file mkdir $report_dir

# FAST CORNER VIEWS
# The SRAMs have a typical view only, which the constraints derate 10% early at every corner.
read_liberty $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
  read_liberty $sram_views/${name}_TT_1p8V_25C.lib
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$force_derate ne ""} {
  set_timing_derate -early $force_derate -cell_delay
  set_timing_derate -early $force_derate -net_delay
}

# SRAM PINS
# Port 1 is tied, so its pins carry constants and no hold check.
set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 6} {
  error "found [llength $macros] SRAM macros, expected 6"
}
set groups {addr0 din0 wmask0 csb0 web0 addr1 csb1 clk1}

proc group_pins {macro group} {
  set name [get_full_name $macro]
  return [get_pins -quiet "$name/$group $name/$group\\\[*\\\]"]
}

proc worst_hold {pins} {
  return [lindex [find_timing_paths -path_delay min -to $pins -sort_by_slack -group_path_count 1] 0]
}

set out [open $report_dir/sram_hold.rpt w]
puts $out "hold at the SRAM inputs, $corner, func constraints, ff parasitics, SRAM typical view"
if {$force_derate ne ""} {
  puts $out "forced early derate $force_derate on every cell and net delay"
}
set worst 1.0e9
set failures 0
set constant_pins 0
foreach macro $macros {
  foreach group $groups {
    set pins [group_pins $macro $group]
    if {[llength $pins] == 0} {
      error "no pin $group on [get_full_name $macro]"
    }
    set path [worst_hold $pins]
    if {$path eq ""} {
      set tied 0
      foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr tied
        }
      }
      incr constant_pins $tied
      puts $out [format "%-40s %-7s %3d pins, no hold path, %d constant" [get_full_name $macro] $group \
        [llength $pins] $tied]
      if {$tied != [llength $pins]} {
        error "[get_full_name $macro]/$group has pins without a hold check that are not constant"
      }
      continue
    }
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    if {$slack < 0} {
      incr failures
    }
    puts $out [format "%-40s %-7s %3d pins, worst hold slack %7.3f ns from %s" [get_full_name $macro] $group \
      [llength $pins] $slack [get_full_name [get_property $path startpoint]]]
  }
}
if {![info exists worst_path]} {
  error "no SRAM input has a hold check"
}
puts $out "$constant_pins constant SRAM pins without a hold check"
puts $out [format "worst hold slack at an SRAM input %.3f ns" $worst]
close $out
report_checks -path_delay min -to [get_pins [get_full_name [get_property $worst_path endpoint]]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/sram_hold_worst.rpt
puts [exec cat $report_dir/sram_hold.rpt]

# DERATE SWEEP
# Each factor replaces the constraints' 0.90 on the macros' delays and scales their hold requirements
# (-0.056 ns in the typical view). Paths out of the SRAMs are reported too, since the derate of the
# macro's clock-to-output delay moves their hold.
set sram_cells [get_lib_cells */sky130_sram_*]
set inputs {}
set outputs {}
foreach macro $macros {
  foreach group {addr0 din0 wmask0 csb0 web0} {
    lappend inputs {*}[group_pins $macro $group]
  }
  lappend outputs {*}[group_pins $macro dout0]
}
foreach derate $derates {
  set_timing_derate -early $derate -cell_delay $sram_cells
  set_timing_derate -early $derate -cell_check $sram_cells
  set into [get_property [worst_hold $inputs] slack]
  set from [get_property [lindex [find_timing_paths -path_delay min -from $outputs -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "sram derate early %.2f: worst hold slack into the SRAMs %7.3f ns, from the SRAMs %7.3f ns" \
    $derate $into $from]
  if {$into < 0 || $from < 0} {
    incr failures
  }
}

# The typical view's hold requirement (-0.056 ns on every input) may grow by the worst slack.
puts [format "sram hold margin: the requirement may rise from -0.056 ns to %.3f ns" [expr {-0.056 + $worst}]]
if {$failures > 0} {
  puts "FAIL sram hold: $failures negative results"
  exit 1
}
puts "PASS sram hold"
