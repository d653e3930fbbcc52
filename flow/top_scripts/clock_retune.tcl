# the matched insertion delays again, on global routes, then repair
# Placement estimates price the trees' long wires higher than routing does,
# so after routing every tree came out some 50 ps earlier than its delay
# chain, and the divider's two flops stood 55 ps behind the rest.

source [file join [file dirname [info script]] clock_groups.tcl]

proc refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::clock_refresh refresh

estimate_parasitics -global_routing
global_route -start_incremental
retune_groups "on global routes"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "clock match: %3\$d memories %1\$.1f to %2\$.1f ps ahead of their read-data registers on global routes" {*}[memory_leads]]

# setup against the retuned trees; hold waits for the extracted wires of
# the routed ECO
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the guides were written ahead of this hook
write_guides $::env(RESULTS_DIR)/route.guide
