# Spare-cell groups for later metal-only changes. Each group is a tie cell and six cells whose inputs it
# holds low, the flop's reset too, with their outputs left open, placed on free sites with open pins near
# the points of a grid over the logic area. A later change rewires them on the metal layers alone. One
# tie net a group, since the tie's two outputs routed side by side to six cells did not close.
set spare_masters {
  tie  sky130_fd_sc_hd__conb_1
  nand sky130_fd_sc_hd__nand2_2
  nor  sky130_fd_sc_hd__nor2_2
  inv  sky130_fd_sc_hd__inv_4
  buf  sky130_fd_sc_hd__buf_4
  mux  sky130_fd_sc_hd__mux2_2
  flop sky130_fd_sc_hd__sdfrtp_1
}

# GROUP COUNT
# About 1% of the start's logic cells, fill, taps, diodes and the clock tree left out.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [$master isBlock] || [string match *tapvpwrvgnd* $name] || [string match *diode* $name] \
      || [string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} {
    continue
  }
  incr logic_cells
}
set group_size [expr {[llength $spare_masters] / 2}]
set group_count [expr {int(round(0.01 * $logic_cells / $group_size))}]

# GRID
# Points on a grid over the core where the start has logic cells within 20 um, since the rows elsewhere
# hold no logic to change. The grid gets finer until it holds enough such points, which are then taken
# evenly along it.
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 20]
set logic_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr logic_bins [expr {$x / $bin}],[expr {$y / $bin}]
}
proc logic_near {x y} {
  global logic_bins bin
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {[dict exists $logic_bins $key]} {
        incr count [dict get $logic_bins $key]
      }
    }
  }
  return $count
}
for {set columns 4} {1} {incr columns} {
  set rows [expr {max(2, int(round($columns * double([$core dy]) / [$core dx])))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
      set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $rows)}]
      if {[logic_near $x $y] >= 100} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $group_count} {
    break
  }
}
set chosen {}
for {set index 0} {$index < $group_count} {incr index} {
  lappend chosen [lindex $points [expr {int($index * double([llength $points]) / $group_count)}]]
}
set points $chosen
puts "spare groups: $group_count of $group_size cells for $logic_cells logic cells, on a $columns x $rows grid"

# CELLS
set spare_insts {}
set spare_nets {}
set index 0
foreach point $points {
  set prefix spare_$index
  set cells [dict create]
  foreach {role master_name} $spare_masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$role]
    $inst setLocation {*}$point
    dict set cells $role $inst
    lappend spare_insts $inst
  }
  set low [odb::dbNet_create $block ${prefix}_low]
  lappend spare_nets $low
  [[dict get $cells tie] findITerm LO] connect $low
  dict for {role inst} $cells {
    if {$role eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm connect $low
    }
  }
  incr index
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
