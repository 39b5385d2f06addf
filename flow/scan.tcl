source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
# The constraints are left out here, because the swap destroys the instances that they name.
read_db $build/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flip-flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and so on) under the same
# name. SCE goes to scan_en. Until the chains are stitched after the first global placement, SCD reads
# the flop's own Q, which keeps every pin driven and gives shift paths of the same kind.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no scan twin of [$master getName]"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [dict get $connections Q]
  dict incr kinds [$scan_master getName]
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped"
dict for {name count} $kinds {
  puts [format "  %-28s %6d" $name $count]
}

file mkdir $build/scan
write_db $build/scan/scan.odb
