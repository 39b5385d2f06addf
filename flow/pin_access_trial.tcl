source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source $build/rules/rules.tcl
read_layout_libraries

# One turned frame SRAM wired to registers on its port-0 pins, with the reserved met4 tracks blocked.
# TRIAL_PLACEMENT is "gap" for the macro as the floorplan places it, or "track" for its pin column moved
# onto a reserved track.
set trial_dir $::env(TRIAL_DIR)
set placement $::env(TRIAL_PLACEMENT)
read_verilog $trial_dir/pin_trial.v
link_design pin_trial

set block [ord::get_db_block]
initialize_floorplan -site unithd -die_area {0 0 800 720} -core_area {10 10 790 710}
make_tracks
set core [$block getCoreArea]

# MACRO
set macro [$block findInst u_macro]
$macro setOrient R90
$macro setLocation [$core xMin] [$core yMin]
set shift [column_shift $macro east $core]
if {$placement eq "track"} {
  set reserved [reserved_tracks]
  set shift [expr {$shift + ([lindex $reserved 1] - [lindex $reserved 0]) / 2}]
}
$macro setLocation [expr {[$core xMin] + $shift}] [$core yMin]
$macro setPlacementStatus FIRM

# RESERVED TRACKS
set half_width [expr {[ord::microns_to_dbu $rule_track_width] / 2}]
set die [$block getDieArea]
foreach centre [reserved_tracks] {
  create_obstruction -layer met4 -region [list \
    [ord::dbu_to_microns [expr {$centre - $half_width}]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [expr {$centre + $half_width}]] [ord::dbu_to_microns [$die yMax]]]
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10
set_io_pin_constraint -region right:* -pin_names {clk d* q*}
place_pins -hor_layers met3 -ver_layers met2

# PLACEMENT AND ROUTING
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
global_placement -density 0.5
detailed_placement
create_ndr -name clock_trunk -width $rule_clock_widths -spacing $rule_clock_spacings
assign_ndr -ndr clock_trunk -net clk
create_clock -name clk -period 12.5 [get_ports clk]
global_route
detailed_route -droute_end_iter 20
file mkdir $trial_dir/$placement
write_db $trial_dir/$placement/trial.odb
