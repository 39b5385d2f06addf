source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
source $build/rules/rules.tcl
read_layout_libraries
read_verilog $build/synth/durian_ssc.v
link_design durian_ssc
read_sdc constraints/durian_ssc.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# OUTLINE
# The outline is frozen with the RTL and no longer follows the netlist.
set die_width 2627.52
set die_height 1751.68
set core_inset 10.0
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

# TRACKS
# The layers keep their own pitches and offsets, but for the met3 rows, which lie on met1 tracks. On the
# default offset every met3 track fell between two met1 tracks, so a via stack from a cell pin to met3
# needed a met2 jog, and the clock trunk rule allows met2 at a pin only as a short piece that touches it.
set met1 [[ord::get_db_tech] findLayer met1]
foreach name {li1 met1 met2 met3 met4 met5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set y_offset [expr {$name eq "met3" ? [$met1 getOffsetY] : [$layer getOffsetY]}]
  make_tracks $name -x_offset [ord::dbu_to_microns [$layer getOffsetX]] -x_pitch [ord::dbu_to_microns [$layer getPitchX]] \
    -y_offset [ord::dbu_to_microns $y_offset] -y_pitch [ord::dbu_to_microns [$layer getPitchY]]
}

set core [$block getCoreArea]

# SRAM ROWS
# Every SRAM is turned a quarter so that its port-0 pins form one column on a vertical edge. The
# orientation also puts the port-0 met3 pins (clock, chip select, upper address bits) on the band side.
#   reader 0, south row: pins east MYR90, pins west R270
#   reader 1, north row: pins east R90,   pins west MXR90
array set orientation {
  south,east MYR90  south,west R270
  north,east R90    north,west MXR90
}

# Port 1 is tied off, and its pins lie on the three other edges: clock and low address bits on the far
# vertical edge, chip select and middle address bits along the core edge, high address bits at the
# core end of the column. Each group needs a tie cell in a row beside it, so no SRAM is flush with a
# core edge that faces port-1 pins. Six rows lie between the halo and the north or south core edge. At
# the west end 28 um leaves rows of at least 14 um beside the halo after a column shift of up to 2.3 um,
# because narrower rows get no tap.
set halo 10.0
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_margin [expr {$halo + 6 * $row_height}]
set west_margin 28.0

# From the west edge: frame SRAM 0 (pins east), 120 um channel, frame SRAM 1 (pins west), 60 um channel,
# history SRAM (pins east).
set row_plan [list \
  u_frame_ram0  east $west_margin \
  u_frame_ram1  west 120 \
  u_history_ram east 60]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "expected six SRAM macros, found [llength $macros]"
}

foreach inst $macros {
  if {![regexp {u_channel([01])\.(u_\w+)\.u_macro$} [$inst getName] -> channel role]} {
    error "unexpected macro instance [$inst getName]"
  }
  set row [expr {$channel == 0 ? "south" : "north"}]

  # A turned macro is as wide as its master is high.
  set x [$core xMin]
  foreach {name side gap} $row_plan {
    set x [expr {$x + [dbu $gap]}]
    if {$name eq $role} {
      break
    }
    set x [expr {$x + [[[$block findInst u_channel$channel.$name.u_macro] getMaster] getHeight]}]
  }
  set height [[$inst getMaster] getWidth]
  set y [expr {$row eq "south" ? [$core yMin] + [dbu $edge_margin] : [$core yMax] - [dbu $edge_margin] - $height}]

  $inst setOrient $orientation($row,$side)
  $inst setLocation $x $y
  set x [expr {$x + [column_shift $inst $side $core]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-32s %-5s x %9.3f y %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# KEEP-OUTS
# Rows are cut 10 um around every macro. Soft blockages keep the global placer out of the access
# channels, while the legalizer may still put the SRAM interface registers at their mouths.
set row_end 0
foreach inst $macros {
  set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
}
foreach channel {0 1} {
  set left  [[$block findInst u_channel$channel.u_frame_ram0.u_macro] getBBox]
  set mid   [[$block findInst u_channel$channel.u_frame_ram1.u_macro] getBBox]
  set right [[$block findInst u_channel$channel.u_history_ram.u_macro] getBBox]
  foreach {west east} [list $left $mid $mid $right] {
    set y_low  [expr {max([$west yMin], [$east yMin])}]
    set y_high [expr {min([$west yMax], [$east yMax])}]
    create_blockage -soft -region [list \
      [ord::dbu_to_microns [expr {[$west xMax] + [dbu $halo]}]] [ord::dbu_to_microns $y_low] \
      [ord::dbu_to_microns [expr {[$east xMin] - [dbu $halo]}]] [ord::dbu_to_microns $y_high]]
  }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins sit on met3 along the west and east edges and on met2 along the north and south edges.
set row_end_um  [expr {[ord::dbu_to_microns $row_end] + $halo}]
set south_top   0
set north_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_low  [expr {[ord::dbu_to_microns $south_top] + $halo}]
set band_high [expr {[ord::dbu_to_microns $north_bottom] - $halo}]
set corner_reach 20.0

set_io_pin_constraint -region left:$band_low-$band_high \
  -pin_names {clk_adc rst_adc_n adc0_data* adc0_valid adc1_data* adc1_valid}
set_io_pin_constraint -region right:* -pin_names {pos_valid pos_data* pos_ready}
set_io_pin_constraint -region top:[expr {$die_width - $corner_reach}]-$die_width \
  -pin_names {clk_core rst_core_n}
set_io_pin_constraint -region top:$row_end_um-[expr {$die_width - 2 * $corner_reach}] \
  -pin_names {clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_rdata* reg_ack}
set_io_pin_constraint -region bottom:$row_end_um-[expr {$die_width - $corner_reach}] \
  -pin_names {scan_en test_mode scan_in* scan_out*}
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 2

# CLOCK PINS
# Every clock enters on a trunk layer, so that no trunk net starts on met2. clk_adc is already on met3 on
# the west edge. clk_core and clk_reg move from met2 to met4, onto the free track nearest their place,
# in a gap that holds no reserved track and no supply strap. The straps take every third gap, counted
# from the first reserved track. clk_core keeps within the corner reach of the north-east corner.
proc clock_pin_track {target} {
  set reserved [reserved_tracks]
  set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
  set track_pitch [expr {$pitch / $::rule_reserved_every}]
  set best {}
  foreach centre $reserved {
    set gap_index [expr {($centre - [lindex $reserved 0]) / $pitch}]
    if {$gap_index % 3 == 0} {
      continue
    }
    foreach step {2 3} {
      set x [expr {$centre + $step * $track_pitch}]
      if {$best eq "" || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
  }
  return $best
}

set die [$block getDieArea]
set corner_track [clock_pin_track [expr {[$die xMax] - [dbu [expr {0.75 * $corner_reach}]]}]]
if {[$die xMax] - $corner_track > [dbu $corner_reach]} {
  error "no free met4 track within $corner_reach um of the north-east corner"
}
set register_pin [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set register_track [clock_pin_track [expr {([$register_pin xMin] + [$register_pin xMax]) / 2}]]
foreach {port x} [list clk_core $corner_track clk_reg $register_track] {
  place_pin -pin_name $port -layer met4 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMax]]] \
    -force_to_die_boundary
}
foreach port {clk_core clk_reg clk_adc} {
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set box [$bpin getBBox]
  puts [format "clock pin %-8s %s x %.3f to %.3f, y %.3f to %.3f" $port $layer \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  if {$layer ne [expr {$port eq "clk_adc" ? "met3" : "met4"}]} {
    error "$port is on $layer"
  }
}

# RESERVED TRACKS
# A met4 obstruction as wide as a wire runs the full die height on every reserved track, so the router
# keeps its wires, vias and pin stubs off the track and at spacing from it.
set half_width [expr {[dbu $rule_track_width] / 2}]
foreach centre [reserved_tracks] {
  create_obstruction -layer met4 -region [list \
    [ord::dbu_to_microns [expr {$centre - $half_width}]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [expr {$centre + $half_width}]] [ord::dbu_to_microns [$die yMax]]]
}

# ROUTING LAYERS AND CLOCK RULE
$block setMinRoutingLayer [[$tech findLayer met1] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer met4] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer [lindex $rule_clock_layers 0]] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer [lindex $rule_clock_layers end]] getRoutingLevel]
create_ndr -name clock_trunk -width $rule_clock_widths -spacing $rule_clock_spacings

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
report_design_area
