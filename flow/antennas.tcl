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

# PINS THAT DIODES DO NOT MEND
# A long wire into a macro pin takes neither a diode nor a bridge by the pin, which lies inside the
# macro, and a crowded cell pin can find no room for a diode. A pin that still breaks the rule after a
# round of diodes gets a buffer beside it, so that the long wire ends at the buffer's input, where diodes
# can go, and only a short wire reaches the pin. Beside a macro, the buffer goes just outside the macro
# edge nearest the pin that faces the core. Only the new buffers move in legalization, and the changed
# nets are routed again.
proc antenna_pins {report} {
  set block [ord::get_db_block]
  check_antennas -report_file $report
  set in [open $report]
  set pin_name ""
  set pins {}
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      set pin_name [string map {\\ {}} $pin_name]
    } elseif {[string match *VIOLATED* $line]} {
      if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "antenna report names no pin before a violation: $line"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "antenna report names pin $pin_name, which the design does not hold"
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm ni $pins} {
        lappend pins $iterm
      }
    }
  }
  close $in
  return $pins
}

proc buffer_antenna_pins {pins} {
  if {[llength $pins] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set gap [expr {5 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moved $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set added {}
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set place_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set place_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [[$iterm getInst] getBBox]
      set x $place_x
      set y $place_y
      set edges [list \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap - [$master getWidth]}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap - [$master getHeight]}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
      set inside {}
      foreach edge $edges {
        lassign $edge distance edge_x edge_y
        if {$edge_x >= [$core xMin] && $edge_x + [$master getWidth] <= [$core xMax]
            && $edge_y >= [$core yMin] && $edge_y + [$master getHeight] <= [$core yMax]} {
          lappend inside $edge
        }
      }
      lassign [lindex [lsort -integer -index 0 $inside] 0] distance place_x place_y
    }
    set net [$iterm getNet]
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    set branch [odb::dbNet_create $block antenna_net_$index]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    lappend added $buffer $net
    puts "antenna buffer: [$buffer getName] before [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach {buffer net} $added {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return [expr {[llength $added] / 2}]
}

# LONG WIRES ON DIODES
# The router's check counts a diode's diffusion as gate area, so a net on three diodes can pass it
# while the sign-off reading, the wire over the gates alone against the diodes' allowance, is over.
# With the diodes set aside, the check gives that reading, and each pin whose side-area ratio on a
# layer passes the given limit gets a buffer beside it instead. Three diode_2 cells allow 3,121 on met3
# and met4 by the kit's rule.
proc diode_limited_pins {report limit} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set set_aside {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode_master} {
      set iterm [$inst findITerm DIODE]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend set_aside [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  set protected [dict create]
  foreach item $set_aside {
    dict set protected [[lindex $item 1] getName] 1
  }
  check_antennas -report_file $report
  foreach item $set_aside {
    lassign $item iterm net
    $iterm connect $net
  }
  set in [open $report]
  set net_name ""
  set pin_name ""
  set ratio 0.0
  set pins {}
  foreach line [split [read $in] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set net_name [string map {\\ {}} $net_name]
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      set pin_name [string map {\\ {}} $pin_name]
    } elseif {[regexp {^\s*Partial area ratio:\s+([\d.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:.*\(Side area\) \(VIOLATED\)} $line] && $ratio > $limit
        && [dict exists $protected $net_name]} {
      if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "antenna report names no pin before a violation: $line"
      }
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      if {$iterm ni $pins} {
        lappend pins $iterm
        puts [format "long wire on diodes: %s side-area ratio %.0f over %.0f" $pin_name $ratio $limit]
      }
    }
  }
  close $in
  return $pins
}

# ROUNDS ON DETAILED ROUTES
# Diodes in each round, and from the second round a buffer beside each pin that they did not mend, each
# round followed by another detailed route of the nets it touched. The repair would otherwise bridge the
# wires on the detailed routes, and the next detailed route undoes the bridges, so the same nets came
# back in every round.
proc antenna_rounds {label trunk_nets drc_report report_prefix} {
  global fillers
  set antennas [check_antennas]
  for {set round 1} {($antennas > 0 || [llength [lone_diodes]]) && $round <= 3} {incr round} {
    puts "antenna $label round $round: $antennas nets, [llength [lone_diodes]] diodes without partners"
    set stubborn {}
    if {$round > 1} {
      set stubborn [antenna_pins $report_prefix$round.rpt]
    }
    if {$antennas > 0} {
      repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only
    }
    remove_fillers
    buffer_antenna_pins $stubborn
    add_diode_partners
    filler_placement $fillers
    global_connect
    check_placement
    route_around_trunks $trunk_nets $drc_report
    set antennas [check_antennas]
  }
  return $antennas
}

# With ANTENNA_SPLIT_RATIO set, the pins that diode_limited_pins finds get their buffers, and the touched
# nets are routed and mended again.
proc split_diode_wires {label trunk_nets drc_report report_prefix} {
  global fillers
  if {![info exists ::env(ANTENNA_SPLIT_RATIO)]} {
    return 0
  }
  set split [diode_limited_pins ${report_prefix}_split.rpt $::env(ANTENNA_SPLIT_RATIO)]
  if {[llength $split] == 0} {
    return 0
  }
  remove_fillers
  buffer_antenna_pins $split
  filler_placement $fillers
  global_connect
  check_placement
  route_around_trunks $trunk_nets $drc_report
  antenna_rounds $label-split $trunk_nets $drc_report ${report_prefix}_split_round
  return [llength $split]
}
