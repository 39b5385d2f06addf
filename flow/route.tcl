# SRAM ANTENNA VIEWS
# The SRAM LEFs give no gate area, so the antenna checker would pass any wire into them. Run-time copies
# give every input pin 0.06 um2 of gate area, and antenna repair then protects those nets too.
set build $::env(FLOW_BUILD)
set gate_area 0.06
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $build/lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set in [open $kit/sky130_sram_macros/lef/$name.lef]
  set text [read $in]
  close $in
  set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $gate_area ;" text]
  if {$count == 0} {
    error "$name: no input pins found in its LEF"
  }
  set sram_lef($name) $build/lib/$name.lef
  set out [open $sram_lef($name) w]
  puts -nonewline $out $text
  close $out
  puts "$name: gate area added to $count input pins"
}

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reserved_tracks.tcl]
# The tree is built, so the constraints propagate the clocks, and repair sees the tree's skew.
set ::clock_tree_built 1
read_design $build/cts/cts.odb

set block [ord::get_db_block]
set report_dir $build/route
file mkdir $report_dir

# The database keeps the masters that it was written with, and read_lef does not replace them, so the
# same gate area goes onto the database's SRAM pins, where the antenna checker reads it.
foreach name $sram_names {
  set master [[ord::get_db] findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $gate_area
    }
  }
}

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
# A tie cell beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# The reserved tracks are kept by full-height met4 obstructions from the floorplan.
set reserved [reserved_tracks]
set die [$block getDieArea]
set kept 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $rule_reserved_layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    incr kept
  }
}
if {$kept != [llength $reserved]} {
  error "$kept of [llength $reserved] reserved tracks are obstructed"
}
puts "reserved tracks: $kept obstructed"

# TRUNK LAYERS
# The clock layer range of the routing layers binds only global routing, and the detailed router
# joined close trunk pins on met1 and met2 outside the guides. Every trunk net is also held to met3-met4
# by the router itself, which leaves only the way into each pin.
source $::env(ROUTER_HOOKS)
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_nets $net
  }
}
keep_nets_on_layers $trunk_nets [lindex $rule_clock_layers 0] [lindex $rule_clock_layers end]

# GLOBAL ROUTE
# Lower layers lose capacity to pin access and the rails. met4 already loses a fifth of its tracks to
# the reservation and its share to the straps, so it keeps the rest.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  puts "global route failed: $message"
  write_db $report_dir/global_route_failed.odb
  write_def $report_dir/global_route_failed.def
  exit 1
}
puts "global route: no overflow"

estimate_parasitics -global_routing
report_corners global_route

# CLOCK SPREAD
# A spread over 0.55 ns on the global routes gets tap delays (flow/skew_taps.tcl), ahead of the repair,
# which then sees the delayed clocks. The specification allows 0.6 ns, and the routed spread came out
# up to 0.06 ns either side of this reading.
source [file join [file dirname [info script]] skew_taps.tcl]
delay_early_taps 0.55

# REPAIR ON GLOBAL ROUTES
# Setup repair after the tree left an SRAM address net of 850 um on a clkinv_2, 1.56 ns of slew once
# routed against the 1.5 ns limit, so slew and capacitance are repaired here too, with a margin. Wires
# over 800 um are split as well: a 906 um net into an SRAM's web0 pin, with a diode and its partners,
# read 8% over the sign-off antenna ratio on met3, which the router's own check, crediting the diodes'
# diffusion as gate area, passed.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 800
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

# ANTENNAS
source [file join [file dirname [info script]] antennas.tcl]

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
add_diode_partners
check_placement

# DECAP AND FILL
# Decap and fill go in before detailed routing, because cells added after it can break spacing to wires.
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
global_connect
check_placement
write_db $report_dir/global_route.odb

# TRUNK NETS FIRST
# The trunk nets are routed first and alone, so that the tracks over their pins are still free. While
# they are routed, the straps get halos and every narrow trunk input pin a window. Trunk nets that still
# leave a pin on met1 or met2, or come too close to a supply shape, are mended while still alone.
source [file join [file dirname [info script]] trunk_runs.tcl]
source [file join [file dirname [info script]] trunk_keepouts.tcl]
set keepouts [strap_halos]
set windows 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[trunk_window_pin $iterm]} {
      set made [pin_window $iterm 0]
      if {[llength $made]} {
        lappend keepouts {*}$made
        incr windows
      }
    }
  }
}
puts "trunk pin windows: $windows pins"
set held [hold_other_nets $trunk_nets]
detailed_route -output_drc $report_dir/drc_trunk.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
mend_trunk_nets $trunk_nets $report_dir/drc_trunk.rpt
release_nets $held

# OTHER NETS
# Every later detailed route holds the trunk wires. A trunk net that a repair has given a new pin is
# routed with the rest.
route_around_trunks $trunk_nets $report_dir/drc.rpt

# The detailed routes are repaired once more with the same margin, because the checker passes a net
# that is just at its limit, which sign-off reads as over. The diodes of that repair and of the
# detailed router get their partners, and the touched nets another detailed route.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
remove_fillers
add_diode_partners
filler_placement $fillers
global_connect
check_placement
route_around_trunks $trunk_nets $report_dir/drc.rpt

# Long wires found only on the detailed routes are mended in further rounds (antenna_rounds), and with
# ANTENNA_SPLIT_RATIO set, wires too long for their diodes are split (split_diode_wires).
antenna_rounds route $trunk_nets $report_dir/drc.rpt $report_dir/antenna_round
split_diode_wires route $trunk_nets $report_dir/drc.rpt $report_dir/antenna

# The antenna repair routes the nets it changes again itself, trunk nets among them, without the trunk's
# keep-outs, and left new misses there. They are mended once more, with every other net held in place.
set held [hold_other_nets $trunk_nets]
mend_trunk_nets $trunk_nets $report_dir/drc_trunk.rpt
release_nets $held

write_db $report_dir/route.odb
write_def $report_dir/durian_ssc.def

# CHECKS
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"
detailed_route -check_only -output_drc $report_dir/drc_check.rpt
set violations 0
set in [open $report_dir/drc_check.rpt]
foreach line [split [read $in] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $in
puts "router violations: $violations"
set lone [lone_diodes]
foreach name $lone {
  puts "  diode without partners: $name"
}
puts "diodes without partners: [llength $lone]"

# The timer takes extracted parasitics only from a SPEF, so the extraction is written and read back.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $report_dir/durian_ssc.spef
read_spef $report_dir/durian_ssc.spef
report_corners routed
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/hold_$corner.rpt
}
report_design_area
