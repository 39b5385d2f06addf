source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries

set tech [ord::get_db_tech]
set rules_file $build/rules/rules.tcl
file mkdir [file dirname $rules_file]
set out [open $rules_file w]

# CLOCK TRUNK RULE
# Trunk nets keep to met3 and met4 at the layers' own minimum width and twice their minimum spacing.
set clock_layers {met3 met4}
set widths {}
set spacings {}
foreach name $clock_layers {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
puts $out "set rule_clock_layers {$clock_layers}"
puts $out "set rule_clock_widths {$widths}"
puts $out "set rule_clock_spacings {$spacings}"

# PADDING
# Scan flops are the sequential cells with scan data and scan enable pins. Supplies and well pins are not
# signal pins.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    set scan_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
      if {[$mterm getName] in {SCD SCE}} {
        incr scan_pins
      }
    }
    if {$signal_pins >= 5 || ($scan_pins == 2 && [$master isSequential])} {
      lappend padded [$master getName]
    }
  }
}
puts $out "set rule_padded_masters {[lsort $padded]}"
puts $out "set rule_padding_sites 1"

# RESERVED TRACKS
set layer [$tech findLayer met4]
puts $out "set rule_reserved_layer met4"
puts $out "set rule_reserved_every 5"
puts $out "set rule_track_pitch [ord::dbu_to_microns [$layer getPitch]]"
puts $out "set rule_track_offset [ord::dbu_to_microns [$layer getOffset]]"
puts $out "set rule_track_width [ord::dbu_to_microns [$layer getWidth]]"
puts $out "set rule_track_spacing [ord::dbu_to_microns [$layer getSpacing]]"

# VIA LANDING
# The met4 landing of the default via from met3, the least length of a pin that a via reaches.
set via [$tech findVia M3M4_PR]
if {$via eq "NULL"} {
  error "no M3M4_PR via in the technology"
}
foreach box [$via getBoxes] {
  if {[[$box getTechLayer] getName] eq "met4"} {
    puts $out "set rule_via_landing [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]"
  }
}
close $out

puts "rules: [llength $padded] padded masters, written to $rules_file"
