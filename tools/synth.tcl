set top        $::env(DESIGN_TOP)
set netlist    $::env(SYNTH_NETLIST)
set sdc        $::env(SYNTH_SDC)
set rtl_files  $::env(RTL_FILES)
set threads    $::env(THREADS)
set report_dir [file dirname $netlist]

set_thread_count $threads

# LIBRARIES
# The slow corner comes first because the first Liberty file sets the time unit.
set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_names {
  read_liberty $sram_lib/lib/${name}_TT_1p8V_25C.lib
}
# and2_0 beside some cells breaks the nitride poly cut spacing (npc.2) once the placer flips it.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__and2_0}

# Wires are estimated from the layers, not from the library's wire-load model.
read_lef -tech $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
foreach name $sram_names {
  read_lef $sram_lib/lef/$name.lef
}

# REGISTERS AND HIERARCHY
# Registers keep their names and polarity for the equivalence proof and the sign-off register match.
# The netlist is flat, with levels joined by dots as in the layout, so that one set of constraint patterns
# serves both. A second build that keeps the modules only counts cells by unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set count_only [expr {[info exists ::env(SYNTH_COUNT_ONLY)] && $::env(SYNTH_COUNT_ONLY)}]
if {$count_only} {
  set_keep_hierarchy -all -across
}

# DESIGN
# Bits of unpacked arrays are counted over the whole array (m[31], not m[3][7]), as the sign-off
# register match reads the RTL, so that every register of an array pairs with its source by name.
# Under this naming a register that drives an output port straight takes the port's name (136 of them,
# u_divider.shift as quotient, say); the match pairs these through the wire too.
read_rtl -arrays bits -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates come from the wrapper and stay as instantiated, the always-open ones too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]

# The inner stages guide the equivalence proof and leave the netlist as it is.
if {$count_only} {
  synthesize
} else {
  file delete -force $report_dir/stages
  synthesize -stages $report_dir/stages
}

# REPORTS
if {$count_only} {
  report_cell_usage > $report_dir/cell_usage_by_unit.rpt
} else {
  report_cell_usage -flat > $report_dir/cell_usage.rpt
  report_checks -path_count 20 > $report_dir/synth_timing.rpt
  report_wns > $report_dir/synth_wns.rpt
  write_netlist -flat -paths $netlist
}
