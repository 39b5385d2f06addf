set kit        $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib   $kit/sky130_fd_sc_hd
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner     $::env(SLEW_CORNER)
set limit      $::env(SLEW_LIMIT)
set report     $::env(SLEW_REPORT)

set_thread_count $::env(THREADS)

# VIEWS AND LAYOUT
# One corner a session, extracted with the kit's rules for that corner, as the hand-off views are.
array set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
read_liberty $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
  read_liberty $kit/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $report.spef
read_spef $report.spef
report_parasitic_annotation -report_unannotated > $report.annotation
set file [open $report.annotation]
set unannotated [lrange [split [string trim [read $file]] \n] 2 end]
close $file
set unannotated [lmap name $unannotated {string trim $name}]

# SRAM ADDRESS AND MASK PINS
# Four 512-word and two 256-word macros: 9 or 8 address bits and 4 mask bits each.
set pins [get_pins -hierarchical {*.u_macro/addr0* *.u_macro/wmask0*}]
if {[llength $pins] != 76} {
  error "found [llength $pins] SRAM address and mask pins, expected 76"
}
set out [open $report w]
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1 || [get_full_name $driver] in $unannotated} {
    error "no extracted parasitics on the net of [get_full_name $pin]"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  puts $out [format "%-45s %6.3f" [get_full_name $pin] $slew]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts [format "over the limit: %s %.3f ns" [get_full_name $pin] $slew]
  }
}
close $out
puts [format "sram slew %s: worst %.3f ns at %s, %d of %d pins over %.2f ns" $corner $worst $worst_pin $over [llength $pins] $limit]
if {$over > 0} {
  puts "SRAM SLEW FAIL $corner"
  exit 1
}
puts "SRAM SLEW PASS $corner"
