source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source $build/rules/rules.tcl
read_layout_libraries

# One turned frame SRAM wired to registers on its port-0 pins and to tie cells on its port-1 pins, with
# the reserved met4 tracks blocked. TRIAL_PLACEMENT is "gap" for the macro as the floorplan places it, or
# "track" for its pin column moved onto a reserved track.
set trial_dir $::env(TRIAL_DIR)
set placement $::env(TRIAL_PLACEMENT)
set macro_name sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $trial_dir/$placement

# NETLIST
# Each port-0 input bit comes from a register and each read bit goes to one. Each port-1 bit has a tie
# cell of its own.
set ports {}
set body {}
set buses [dict create]
foreach mterm [[[ord::get_db] findMaster $macro_name] getMTerms] {
  set pin [$mterm getName]
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    set bus $pin
    set bit {}
  }
  set net [string map {[ _ ] {}} $pin]
  if {$pin eq "clk0"} {
    set net clk
  } elseif {$pin in {clk1 csb1}} {
    lappend body "  sky130_fd_sc_hd__conb_1 tie_$net (.HI($net));"
  } elseif {[string match addr1* $pin]} {
    lappend body "  sky130_fd_sc_hd__conb_1 tie_$net (.LO($net));"
  } elseif {[string match dout0* $pin]} {
    lappend ports "output q_$net"
    lappend body "  sky130_fd_sc_hd__dfxtp_1 reg_$net (.CLK(clk), .D($net), .Q(q_$net));"
  } elseif {[$mterm getIoType] eq "INPUT"} {
    lappend ports "input d_$net"
    lappend body "  sky130_fd_sc_hd__dfxtp_1 reg_$net (.CLK(clk), .D(d_$net), .Q($net));"
  } else {
    continue
  }
  dict lappend buses $bus [list $bit $net]
}
set connections {}
dict for {bus bits} $buses {
  if {[llength $bits] == 1 && [lindex $bits 0 0] eq ""} {
    lappend connections [format ".%s(%s)" $bus [lindex $bits 0 1]]
  } else {
    set nets [lmap item [lsort -integer -decreasing -index 0 $bits] {lindex $item 1}]
    lappend connections [format ".%s({%s})" $bus [join $nets {, }]]
  }
}
set out [open $trial_dir/pin_trial.v w]
puts $out "module pin_trial (clk, [join [lmap port $ports {lindex $port 1}] {, }]);"
puts $out "  input clk;"
foreach port $ports {
  puts $out "  $port;"
}
puts $out [join $body \n]
puts $out "  $macro_name u_macro ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $trial_dir/pin_trial.v
link_design pin_trial

set block [ord::get_db_block]
initialize_floorplan -site unithd -die_area {0 0 800 760} -core_area {10 10 790 750}
# The floorplan's tracks: met3 rows on met1 tracks.
set met1 [[ord::get_db_tech] findLayer met1]
foreach name {li1 met1 met2 met3 met4 met5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set y_offset [expr {$name eq "met3" ? [$met1 getOffsetY] : [$layer getOffsetY]}]
  make_tracks $name -x_offset [ord::dbu_to_microns [$layer getOffsetX]] -x_pitch [ord::dbu_to_microns [$layer getPitchX]] \
    -y_offset [ord::dbu_to_microns $y_offset] -y_pitch [ord::dbu_to_microns [$layer getPitchY]]
}
set core [$block getCoreArea]

# MACRO
# As reader 1's frame SRAM 0: 28 um from the west core edge and six rows and the halo from the north one.
set macro [$block findInst u_macro]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {[$core xMin] + [ord::microns_to_dbu 28.0]}]
set y [expr {[$core yMax] - [ord::microns_to_dbu 10.0] - 6 * $row_height - [[$macro getMaster] getWidth]}]
$macro setOrient R90
$macro setLocation $x $y
set shift [column_shift $macro east $core]
if {$placement eq "track"} {
  set reserved [reserved_tracks]
  set shift [expr {$shift + ([lindex $reserved 1] - [lindex $reserved 0]) / 2}]
}
$macro setLocation [expr {$x + $shift}] $y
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
detailed_route -droute_end_iter 20 -output_drc $trial_dir/$placement/drc.rpt
write_db $trial_dir/$placement/trial.odb

# RESULT
set violations 0
set in [open $trial_dir/$placement/drc.rpt]
foreach line [split [read $in] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $in
set unrouted {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    lappend unrouted [[$iterm getMTerm] getName]
  }
}
puts "pin trial $placement: $violations router violations, [llength $unrouted] macro pins without a wire $unrouted"
