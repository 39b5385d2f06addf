# ROUTER HOOKS
# Procedures of the layout scripts that need the router's own commands.

# The router's own layer range for each net: global and detailed routing and the repairs keep the
# nets to it as far as they can, and only the ways into pins may leave it.
proc keep_nets_on_layers {nets bottom top} {
  if {[llength $nets] == 0} {
    error "keep_nets_on_layers: no nets given"
  }
  set_net_routing -layers $bottom-$top [get_nets [lmap net $nets {$net getName}]]
  puts "layer range $bottom-$top kept by the router on [llength $nets] nets"
}



# Estimates of wire parasitics from placement that foretell the extraction rules, in place of the
# layers' per-length values alone.
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Setup repair of an engineering change's own cells. The rest of the design is held untouched, so
# sizing alone cannot shorten a long arithmetic cone; its logic may be rebuilt, and time is priced
# well above area, since the change is small.
proc repair_patch_setup {margin} {
  set_opt_config -area_per_period 30 -close_reachable 1
  repair_timing -setup -setup_margin $margin -remap
}
