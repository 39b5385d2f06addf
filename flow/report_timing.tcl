source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
read_db $build/place/place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set mode $::env(SDC_MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

set report_dir $build/timing_$mode
file mkdir $report_dir

# SUMMARY
# Clocks are ideal, since no tree is built yet. Derates and uncertainties are those of the constraints.
set summary [open $report_dir/summary.rpt w]
puts $summary "mode $mode, slow corner, placement parasitics, ideal clocks"
puts $summary [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative setup slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {clk_core clk_adc clk_reg} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts $summary [format "worst setup slack into %-8s %.3f ns" $clock [get_property $path slack]]
  }
}

# TIMING LOOP AND DATAPATH UNITS
# Worst setup slack at the registers of each unit, per channel.
set units {
  u_timing_loop.u_farrow_interpolator u_timing_loop.u_phase_detector u_timing_loop.u_loop_filter
  u_timing_loop.u_nco u_input_conditioner u_lms_equalizer u_ml_detector u_burst_timing u_frame_buffer
}
foreach channel {0 1} {
  foreach unit $units {
    set pins [get_pins -quiet -hierarchical u_channel$channel.$unit.*/D]
    if {[llength $pins] == 0} {
      puts $summary "u_channel$channel.$unit: no register found"
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1] 0]
    puts $summary [format "u_channel%d.%-40s %8.3f ns from %s" $channel $unit \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}

# POSITION LINK
# Worst setup slack of the link ports against their budgets.
foreach {label from to} {
  "pos_ready in " pos_ready {}
  "pos_valid out" {} pos_valid
  "pos_data out " {} pos_data*
} {
  if {$from ne ""} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports $from] -sort_by_slack -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay max -to [get_ports $to] -sort_by_slack -group_path_count 1] 0]
  }
  if {$path eq ""} {
    error "no timed path at link port $from$to"
  }
  puts $summary [format "link %s %8.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/setup_ends.rpt
foreach unit {u_timing_loop.u_farrow_interpolator u_timing_loop.u_phase_detector u_timing_loop.u_loop_filter u_timing_loop.u_nco} {
  report_checks -path_delay max -to [get_pins -hierarchical u_channel0.$unit.*/D] \
    -fields {fanout} -digits 3 >> $report_dir/timing_loop.rpt
}
check_setup -verbose > $report_dir/check_setup.rpt
report_tns
report_wns
puts [exec cat $report_dir/summary.rpt]
