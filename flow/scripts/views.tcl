# abstract and timing view of the routed partition at one corner
# the constraints have no port drivers, because the top's own cells drive the pins

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# extracted wires come before the constraints, so that the port budgets
# follow the built tree and the view carries the partition's own insertion
# delay, and are read again because the constraints' loads drop them; a placed
# database, whose views serve only the top's first synthesis, takes estimated
# wires instead
set ::clock_tree_built 1
if {[info exists ::env(VIEW_PLACED)]} {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set spef $::env(VIEW_DIR)/fau_lane_$::env(VIEW_CORNER).spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc $::env(VIEW_SDC)
  read_spef $spef
}

set corner $::env(VIEW_CORNER)
report_clock_latency
write_timing_model -library_name fau_lane_$corner $::env(VIEW_DIR)/fau_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fau_lane.lef
}
