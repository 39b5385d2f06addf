source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
read_db $build/route/route.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# BAD CASE
# The trunk net into the clock hub loses its routing and gets an L-shaped met2 wire from its driver to
# the hub, which the rule report must count.
set hub [$block findInst clock_hub]
if {$hub eq "NULL"} {
  error "no clock_hub in the routed design"
}
set net [[$hub findITerm A] getNet]
set driver {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {[$net getWire] eq "NULL" || $driver eq ""} {
  error "[$net getName] is not a routed, driven net"
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set from [$driver getBBox]
set to [[$hub findITerm A] getBBox]
set x [expr {([$from xMin] + [$from xMax]) / 2}]
set y [expr {([$to yMin] + [$to yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x [expr {([$from yMin] + [$from yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {([$to xMin] + [$to xMax]) / 2}] $y
$encoder end
puts "bad case: [$net getName] routed on met2 alone"

file mkdir $build/rule_report_bad
write_db $build/rule_report_bad/bad.odb
