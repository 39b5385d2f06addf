# DIODE PARTNERS
# The router's antenna check counts a diode's diffusion in the gate area as well as in the allowed
# ratio, so it sees a protected net at a quarter or less of the ratio that the sign-off check reads,
# and one diode leaves nets up to 6% over. Each diode that the repair inserts gets two partners on the
# same net beside it, which raises the allowed ratio by about 12%.
proc add_diode_partners {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] ne $diode_master || [string match *_partner* $name]} {
      continue
    }
    if {[$block findInst ${name}_partner1] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set location [$inst getLocation]
    foreach index {1 2} {
      set partner [odb::dbInst_create $block $diode_master ${name}_partner$index]
      [$partner findITerm DIODE] connect $net
      $partner setLocation [lindex $location 0] [lindex $location 1]
      $partner setPlacementStatus PLACED
      incr added
    }
  }
  if {$added} {
    detailed_placement
  }
  puts "antenna diode partners added: $added"
  return $added
}

# Diodes that the repair or the router put in without their two partners.
proc lone_diodes {} {
  set block [ord::get_db_block]
  set lone {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && ![string match *_partner* $name] \
        && ([$block findInst ${name}_partner1] eq "NULL" || [$block findInst ${name}_partner2] eq "NULL")} {
      lappend lone $name
    }
  }
  return $lone
}
