# The mode files set sdc_mode to func or shift before sourcing this file. Read on its own it serves
# the layout flow, which leaves scan_en and test_mode free so that shift paths get repaired too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
array set period {clk_core 12.5 clk_adc 25.0 clk_reg 40.0}
if {$sdc_mode eq "shift"} {
  array set period {clk_core 50.0 clk_adc 50.0 clk_reg 50.0}
}

create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_adc -period $period(clk_adc) [get_ports clk_adc]
set_clock_uncertainty -setup 0.75 [get_clocks clk_adc]
set_clock_uncertainty -hold  0.05 [get_clocks clk_adc]

create_clock -name clk_reg -period $period(clk_reg) [get_ports clk_reg]
set_clock_uncertainty -setup 1.0  [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Operation holds scan_en and test_mode low.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Scan shift holds scan_en and test_mode high, so the scan multiplexers, clock gates, reset bypasses and
# SRAM chip selects are in their test state.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# SLEW LIMIT
# The SRAM views give addr0 and wmask0 a 0.04 ns slew limit, the edge of their tables, which no cell can
# drive. The design's limit of 1.5 ns, the cell library's own, holds those pins instead, so their timing
# rests on the tables' extrapolation.
set_max_transition 1.5 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# The functional port budgets are kept in shift too, so that every port stays constrained there.
# ADC INTERFACE
set adc_inputs [get_ports {adc0_data* adc0_valid adc1_data* adc1_valid}]
set_input_delay {*}[at_mean_arrival clk_adc] -max 11.0 $adc_inputs
set_input_delay {*}[at_mean_arrival clk_adc] -min 0.0  $adc_inputs

# POSITION LINK
set link_outputs [get_ports {pos_valid pos_data*}]
set_output_delay {*}[at_mean_arrival clk_core] -max 5.0 $link_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $link_outputs
set_input_delay  {*}[at_mean_arrival clk_core] -max 5.6 [get_ports pos_ready]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 [get_ports pos_ready]

# REGISTER PORT
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay  {*}[at_mean_arrival clk_reg] -max 18.0 $reg_inputs
set_input_delay  {*}[at_mean_arrival clk_reg] -min 0.0  $reg_inputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 18.0 $reg_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0  $reg_outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 on clk_adc and chain 9 on clk_reg. Outside shift the chain
# ports keep the share of the period that shift gives them (20 ns of 50).
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_adc clk_reg}
foreach clock {clk_core clk_adc clk_reg} {
  set scan_budget($clock) 20.0
  if {$sdc_mode ne "shift"} {
    set scan_budget($clock) [expr {0.4 * $period($clock)}]
  }
}
for {set chain 0} {$chain < 10} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set_input_delay  {*}[at_mean_arrival $clock] -max $scan_budget($clock) [get_ports scan_in\[$chain\]]
  set_input_delay  {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget($clock) [get_ports scan_out\[$chain\]]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_out\[$chain\]]
}
if {$sdc_mode eq "shift"} {
  foreach clock {clk_core clk_adc clk_reg} {
    set_input_delay {*}[at_mean_arrival $clock] -max 20.0 [get_ports scan_en] -add_delay
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_en] -add_delay
  }
}
if {$sdc_mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  # The layout flow leaves scan_en and test_mode free. They are static in operation and change only
  # between test steps, so like the resets they are bounded by one core period without a clock relation.
  set_max_delay 12.5 -ignore_clock_latency -from $test_inputs
  # A change of test state has no hold relation to any clock.
  set_false_path -hold -from $test_inputs
}

# RESETS
set reset_inputs [get_ports {rst_core_n rst_adc_n rst_reg_n}]
# The resets are asserted asynchronously and released through synchronizers, so their paths are bounded
# by one core period instead of being timed against a clock.
set_max_delay 12.5 -ignore_clock_latency -from $reset_inputs
# A reset edge has no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# Levels and Gray pointers enter their new domain at the first stage of a two-flop synchronizer. The
# first stages are listed by the clock that captures them, and only paths from the other clocks are
# excepted. The bridge's synchronizer of the core reset level is launched and captured by clk_core, so
# it is left out and timed as an ordinary clk_core path.
set sync_inputs(clk_core) [get_pins -hierarchical {*u_sample_fifo.u_write_pointer_sync.first_stage*/D
  *u_sample_fifo.u_adc_reset_sync.first_stage*/D *u_reg_bridge.u_request_sync.first_stage*/D}]
set sync_inputs(clk_adc) [get_pins -hierarchical {*u_sample_fifo.u_read_pointer_sync.first_stage*/D
  *u_sample_fifo.u_core_reset_sync.first_stage*/D *u_sample_fifo.u_enable_sync.first_stage*/D}]
set sync_inputs(clk_reg) [get_pins -hierarchical *u_reg_bridge.u_acknowledge_sync.first_stage*/D]
foreach clock {clk_core clk_adc clk_reg} {
  set other_clocks [get_clocks [lsearch -all -inline -not -exact {clk_core clk_adc clk_reg} $clock]]
  # A crossing's delay and the skew between pointer bits are bounded by one core period, and the second
  # stage resolves metastability, so no clock relation is timed.
  set_max_delay 12.5 -ignore_clock_latency -from $other_clocks -to $sync_inputs($clock)
  # A crossing has no hold relation to the capturing clock.
  set_false_path -hold -from $other_clocks -to $sync_inputs($clock)
}

# A FIFO word is written a clk_adc cycle before the Gray pointer that announces it and holds until the
# read side has taken it, so its path into clk_core needs only the same bound. The pattern finds only
# the storage flops, which clk_adc writes.
set fifo_words [get_cells -hierarchical *u_sample_fifo.storage*]
set_max_delay 12.5 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# The register-port address, write data and direction are held while the request level is high, and
# the read data while the acknowledge level is high, so these words cross under the handshake and need
# only the same bound.
set request_words [get_cells -hierarchical *u_reg_bridge.hold_*]
set_max_delay 12.5 -ignore_clock_latency -from $request_words -to [get_clocks clk_core]
set_false_path -hold -from $request_words -to [get_clocks clk_core]
set read_words [get_cells -hierarchical *u_reg_bridge.read_data*]
set_max_delay 12.5 -ignore_clock_latency -from $read_words -to [get_clocks clk_reg]
set_false_path -hold -from $read_words -to [get_clocks clk_reg]
