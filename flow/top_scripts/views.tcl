# abstract, timing view and extracted wires of the routed top at one corner
# The constraints have no port drivers, because the chip's own cells drive
# the pins.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# extracted wires come before the constraints, so that the port budgets
# follow the built tree, and are read again because the constraints' loads
# drop them
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_DIR)/fau_top_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(VIEW_SDC)
read_spef $spef

report_clock_latency
write_timing_model -library_name fau_top_$corner $::env(VIEW_DIR)/fau_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fau_top.lef
}
