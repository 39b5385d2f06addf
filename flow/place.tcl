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
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# GLOBAL PLACEMENT
# The SRAM read nets are kept from every repair, from timing-driven placement on, because a repair
# buffers the weak output and leaves the register far from the pin.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    foreach iterm [$macro getITerms] {
      if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
global_placement -timing_driven -density 0.6

# SRAM READ REGISTERS
# Read data arrives after the falling edge and is registered with no logic between, so each read
# register is put beside its dout0 pin, just outside the macro's halo, before legalization. A read
# register left where the placer puts it loads the SRAM's output beyond its capacitance limit.
set halo_reach [ord::microns_to_dbu 12.0]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      if {[$pin xMin] > $middle} {
        set x [expr {[$outline xMax] + $halo_reach}]
      } else {
        set x [expr {[$outline xMin] - $halo_reach - [[$register getMaster] getWidth]}]
      }
      $register setLocation $x $pin_y
      lappend read_registers $register
    }
  }
}
puts "read registers beside their SRAM pins: [llength $read_registers]"

# PORT BUFFERS
# Every switching port gets a buffer beside it. A net driven by an input port alone has no diffusion
# to protect the gates it reaches, so without the buffer a long port route breaks the antenna rule.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
detailed_placement
improve_placement
check_placement

# Legal now, the read registers stay where they are through the tree and routing.
foreach register $read_registers {
  $register setPlacementStatus FIRM
}

file mkdir $build/place
write_db $build/place/place.odb
write_def $build/place/durian_ssc.def
write_verilog $build/place/durian_ssc.v
report_design_area
