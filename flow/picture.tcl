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
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/met4" visible false
save_image -resolution 2.5 $png_file
