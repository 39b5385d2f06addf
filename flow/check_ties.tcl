source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/patch/patch.odb"}]
read_db $database

set block [ord::get_db_block]

proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$iterator next $shape]} {
      break
    }
    # A via counts by its outline on both of its metal layers.
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# PORT-1 PINS
# Each port-1 pin must be driven by a tie cell directly, and a routed wire of its net must touch the pin
# on the pin's own layer.
set pins 0
set failures {}
set ties [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $name]} {
      continue
    }
    incr pins
    set label "[$macro getName]/$name"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "$label: no net"
      continue
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *__conb_* [[$driver getMaster] getName]]} {
      lappend failures "$label: net [$net getName] not driven by a tie cell"
      continue
    }
    dict set ties [$driver getName] 1
    if {[$net getWire] eq "NULL"} {
      lappend failures "$label: net [$net getName] has no routed wire"
      continue
    }
    set touched 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [$geometry getBox]
        [$macro getTransform] apply $rect
        set layer [[$geometry getTechLayer] getName]
        foreach box [wire_boxes [$net getWire]] {
          lassign $box wire_layer x_low y_low x_high y_high
          if {$wire_layer eq $layer && $x_low <= [$rect xMax] && $x_high >= [$rect xMin] \
              && $y_low <= [$rect yMax] && $y_high >= [$rect yMin]} {
            set touched 1
          }
        }
      }
    }
    if {!$touched} {
      lappend failures "$label: no wire of net [$net getName] touches the pin"
    }
  }
}

puts "port-1 pins: $pins on six SRAMs, [dict size $ties] tie cells, [llength $failures] not reached"
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {$pins == 0 || [llength $failures]} {
  puts "TIES FAIL"
  exit 1
}
puts "TIES PASS"
