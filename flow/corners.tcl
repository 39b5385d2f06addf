set kit        $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib   $kit/sky130_fd_sc_hd
set sram_lib   $kit/sky130_sram_macros
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set tech_lef   $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
set build      $::env(FLOW_BUILD)

set_thread_count $::env(THREADS)

# TIMING VIEWS, SLOW AND FAST
# The SRAMs have a typical view only, so the same run-time copy serves both corners and the
# constraints derate it twice as hard as the cells.
set corners {ss_100C_1v60 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib/lib/sky130_fd_sc_hd__$corner.lib
  foreach name $sram_names {
    read_liberty -corner $corner $build/lib/${name}_TT_1p8V_25C.lib
  }
}

read_lef $tech_lef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
foreach name $sram_names {
  read_lef [expr {[info exists sram_lef($name)] ? $sram_lef($name) : "$sram_lib/lef/$name.lef"}]
}

proc read_design {database} {
  global build
  read_db $database
  read_sdc constraints/durian_ssc.sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  uplevel #0 [list source $build/rules/rules.tcl]
}

# Worst setup and hold slack and total negative setup slack at each corner.
proc report_corners {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts [format "timing %-12s %-13s WNS %7.3f ns  TNS %9.3f ns  hold %7.3f ns" $label $corner $setup $tns $hold]
  }
}
