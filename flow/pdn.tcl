source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
read_layout_libraries
read_stage floorplan

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met4 straps sit in the middle of the gaps between reserved tracks, VDD and VSS three gaps apart and
# a pair every six gaps (27.6 um), so no strap touches a reserved track.
set strap_width 1.6
set reserved [reserved_tracks]
set gap [ord::dbu_to_microns [expr {[lindex $reserved 1] - [lindex $reserved 0]}]]
set strap_pitch [expr {6 * $gap}]
set strap_spacing [expr {3 * $gap - $strap_width}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_gap [expr {[ord::dbu_to_microns [lindex $reserved 0]] + $gap / 2}]
set strap_offset [expr {fmod($first_gap - $core_left + 10 * $strap_pitch, $strap_pitch)}]

# Every SRAM lies in the south or north row. On a turned SRAM the met4 supply bars run east-west along
# both its long edges, VSS outside and VDD inside, only 1.66 um apart. The grid builder drops one strap of
# a met5 pair laid over both bars, so each net gets its own edge: a VDD strap over the inner bar on the
# core edge side, and a VSS strap over the outer bar on the band side of every SRAM.
proc supply_bars {inst net} {
  set bars {}
  foreach iterm [$inst getITerms] {
    set iterm_net [$iterm getNet]
    if {$iterm_net eq "NULL" || [$iterm_net getName] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        if {[$rect dx] > [$rect dy]} {
          lappend bars [expr {([$rect yMin] + [$rect yMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer $bars]
}

set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set edge_straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set south [expr {[[$inst getBBox] yMax] < ([$core yMin] + [$core yMax]) / 2}]
  set vdd [supply_bars $inst VDD]
  set vss [supply_bars $inst VSS]
  lappend edge_straps VDD [lindex $vdd [expr {$south ? 0 : "end"}]]
  lappend edge_straps VSS [lindex $vss [expr {$south ? "end" : 0}]]
}
set fixed {}
foreach {net centre} $edge_straps {
  set offset [ord::dbu_to_microns [expr {$centre - [$core yMin]}]]
  if {[lsearch -exact $fixed "$net $offset"] < 0} {
    lappend fixed "$net $offset"
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset

# Offsets of the met5 straps count to their centres. The SRAM straps come first, so that regular straps
# in conflict with them are the ones left out.
foreach strap $fixed {
  lassign $strap net offset
  add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
    -offset $offset -pitch $core_height -number_of_straps 1
}
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_names -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

file mkdir $build/pdn
write_db $build/pdn/pdn.odb

check_power_grid -net VDD
check_power_grid -net VSS
