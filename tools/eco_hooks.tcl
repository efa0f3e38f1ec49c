# Layer range of the changed nets in the ECO stage (eco/eco2.tcl): laypnr's
# set_net_routing keeps the router's new branches within it.
proc eco_branch_layers {net_names bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $net_names]
}
