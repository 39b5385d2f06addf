source [file join [file dirname [info script]] libraries.tcl]
read_layout_libraries
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
