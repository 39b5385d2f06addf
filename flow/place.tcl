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

# SRAM PORT-1 TIES
# Port 1 of every SRAM is tied off: clk1 and csb1 high, addr1 low. Synthesis gives one tie net to all six
# macros, which repair would buffer across the core. Each group of port-1 pins on one macro edge instead
# gets a tie cell of its own, put just outside the halo facing the group, and its net is kept from repair.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_cells {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $name]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$outline xMin]} {
      set edge west
    } elseif {[$pin xMax] == [$outline xMax]} {
      set edge east
    } elseif {[$pin yMin] == [$outline yMin]} {
      set edge south
    } else {
      set edge north
    }
    set constant {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_master} {
        set constant [[$other getMTerm] getName]
      }
    }
    if {$constant eq ""} {
      error "[$macro getName]/$name is not driven by a tie cell"
    }
    dict lappend groups $edge,$constant $iterm
  }

  dict for {key iterms} $groups {
    lassign [split $key ,] edge output
    set tie [odb::dbInst_create $block $tie_master [$macro getName]_tie_${edge}_$output]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      set pin [$iterm getBBox]
      incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    switch $edge {
      west  { set x [expr {[$outline xMin] - $halo_reach - [$tie_master getWidth]}] }
      east  { set x [expr {[$outline xMax] + $halo_reach}] }
      south { set y [expr {[$outline yMin] - $halo_reach - [$tie_master getHeight]}] }
      north { set y [expr {[$outline yMax] + $halo_reach}] }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend tie_cells $tie
  }
}
global_connect
puts "port-1 tie cells beside their SRAM pins: [llength $tie_cells]"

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

# Legal now, the read registers and port-1 ties stay where they are through the tree and routing.
foreach register [concat $read_registers $tie_cells] {
  $register setPlacementStatus FIRM
}

file mkdir $build/place
write_db $build/place/place.odb
write_def $build/place/durian_ssc.def
write_verilog $build/place/durian_ssc.v
report_design_area
