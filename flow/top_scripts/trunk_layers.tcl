# the clock trunks and spines cross the partitions, which leave only M7 free
set trunk_routes [get_nets -quiet {clk_core_trunk clk_core_spine clk_half_trunk clk_half_spine}]
if {[llength $trunk_routes]} {
  set_net_routing -layers M7 $trunk_routes
}
