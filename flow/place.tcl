source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
read_stage scan

set block [ord::get_db_block]

# RULES
set_routing_layers -signal met1-met4 -clock [join $rule_clock_layers -]
set_placement_padding -masters $rule_padded_masters \
  -left $rule_padding_sites -right $rule_padding_sites
# A tie cell beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
detailed_placement
improve_placement
check_placement

file mkdir $build/place
write_db $build/place/place.odb
write_def $build/place/durian_ssc.def
write_verilog $build/place/durian_ssc.v
report_design_area
