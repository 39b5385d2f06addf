set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $kit/sky130_sram_macros/lef/$name.lef
}
read_def $def_file

# VIEW
# Only the clock nets are drawn, over the SRAMs and the logic cells. The supply grid and the signal
# wires would cover everything else at this size. A session without a window takes the display
# settings with the image command only.
set options {}
foreach {control visible} {
  "Nets/Signal" false
  "Nets/Power" false
  "Nets/Ground" false
  "Nets/Reset" false
  "Nets/Tie off" false
  "Nets/Scan" false
  "Nets/Clock" true
  "Layers/li1" false
  "Layers/met5" false
  "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1200 {*}$options $png_file
