set kit        $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib   $kit/sky130_fd_sc_hd
set sram_lib   $kit/sky130_sram_macros
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set tech_lef   $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
set build      $::env(FLOW_BUILD)

set_thread_count $::env(THREADS)

# TIMING VIEWS
# The SRAM views are run-time copies without the 0.04 ns input slew limit, which no cell can drive.
read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_names {
  read_liberty $build/lib/${name}_TT_1p8V_25C.lib
}

proc read_layout_libraries {} {
  global tech_lef cell_lib sram_lib sram_names
  read_lef $tech_lef
  read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
  foreach name $sram_names {
    read_lef $sram_lib/lef/$name.lef
  }
}

proc read_stage {stage} {
  global build
  read_db $build/$stage/$stage.odb
  read_sdc constraints/durian_ssc.sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  uplevel #0 [list source $build/rules/rules.tcl]
}
